Own sign-off checks
===================

The sign-off command judges timing, power, layout rules and the testbench, but
not every target of the specification. The checks below cover the rest. Each
one exits with a non-zero status on a miss, and also when it cannot run (a
missing file or section, an unread line, a crash or a simulation without a
verdict). Each ends its output with one summary line that gives its figure.
Each is shown to fail on a bad input by ``tests/test_checks.py``.

The make targets are in ``scripts/checks.mk`` and write under
``build/checks/``. Without arguments a target judges the newest stage output
of ``build/flow`` (netlist, DEF or GDS). A stage output can also be named on
the command line, as in ``make checks-scan CHECK_NETLIST=path/to/netlist.v``.
The simulator and its options are given in ``tools/``.

==========================  =====================  ================================
Target                      Check                  Limit
==========================  =====================  ================================
``checks-hold``             hold buffers           at most 2,300 in the final DEF
``checks-slvt``             SLVT share             at most 25 % of standard cells
``checks-clock``            ``clk_core`` tree      insertion delay at most 350 ps,
                                                   skew at most 80 ps, slow corner
``checks-tracks``           tracks on M5 to M7     none, a table for the README
``checks-gds``              layers above M7        no shape
``checks-xprop``            reset from X, RTL      no unknown control output
``checks-xprop-netlist``    reset from X, netlist  no unknown control output
``checks-scan``             scan shift             every chain shifts at its length
``lockstep``                registers against the  every register equal in every
                            RTL before the gates   cycle, but those listed
``gating-rule``             register banks and     the rule and gate count of
                            clock gates            Power and clocking
``checks-test``             the tests of these     all pass
==========================  =====================  ================================

``lockstep`` and ``gating-rule`` are shown to fail by ``tests/test_lockstep.py``
and ``tests/test_gating_rule.py``, and are described in Verification, Clock
gates. ``gating-rule`` reads the register-bank table of ``register-banks``,
which needs the sign-off's power table and activity, so ``make signoff`` runs
both after the sign-off. ``gate-slack`` and ``timing-gap`` report the clock
gates' enable slack and the flow's timing against the sign-off's. They set no
limit, and fail only when a gate's enable has no setup check or an input is
missing.

Hold buffers
------------

``scripts/hold_count.py`` counts the components of a DEF that the hold repair
named ``hold`` and a number, whatever their cell, and fails above the limit
(``HOLD_BUFFER_LIMIT``, 2,300 by default: half of the 4,639 of release 1.1's
layout). It also fails on a DEF without a components section, or where the
components read differ from the count that the section states. On release
1.1's layout it fails with 4,639. It counts buffers by name only, so a buffer
that another repair put on a hold path is not counted.

SLVT share
----------

``scripts/slvt_share.py`` counts the standard cells of a netlist or of a DEF by
threshold, from the suffix of the cell name (``_R``, ``_L``, ``_SL``). Taps,
fillers and decaps carry no logic and are left out, as are the macros. The
share of ``_SL`` cells must not exceed 25 %. The count is of cells, not of
area or leakage.

Clock tree
----------

``scripts/clock_tree.tcl`` runs in OpenROAD on the routed DEF. The parasitics
come from a SPEF named by ``CHECK_SPEF`` (the word ``CORNER`` in its name
stands for ``slow``, ``typical`` or ``fast``). Without one, the script extracts
them from the routed wires with the rules of the derived metal stack, and
fails if ``clk_core`` is not routed. Each corner is timed in a session of its
own, with the SS, TT or FF views of every threshold. The macros have one view
only, which serves all three corners.

The sinks are the clock pins of every register that ``clk_core`` clocks,
behind clock gates included, and the clock pins of the nine macros (ten pins,
since the thread list has a read and a write clock). Every macro clock pin must
be among the sinks. The insertion delay of a sink is the propagated arrival of
its active edge, from the ``clk_core`` port with no source latency. The skew
is the largest insertion delay less the smallest, over all sinks, in the same
corner. The script prints the largest, smallest and mean delay and the skew
for each corner, and judges the slow corner only.

The figures are those of the tree in isolation. Input transition at the port,
on-chip variation, derates and crosstalk are not applied, and ``clk_pb`` is
not checked.

Routing tracks
--------------

``scripts/track_table.py`` reads the routed DEF and the technology LEF of the
derived stack, and writes ``doc/tracks.rst``, a generated file that says so. A
track of the layer's preferred direction counts as taken by a strap where a
wire of minimum width on it would come closer to the strap than the minimum
spacing.

==================  ============================================================
Column              Meaning
==================  ============================================================
Tracks              tracks of the preferred direction over the die
Straps              special-net wire segments on the layer
Tracks under        tracks that a strap takes somewhere along them
straps
Power share         strap length times the tracks it takes, over the total
                    track length
Signal use          length of signal and clock wires on the layer, over the
                    total track length
==================  ============================================================

Track lengths are taken over the whole die, under the macros too. The table
has no limit. It fails only when it cannot run, which includes a DEF without
signal wires on M5 to M7.

GDS layers
----------

``scripts/gds_layers.py`` reads the GDS with KLayout and looks for any shape,
of any datatype, on M8, M9 and the vias V7, V8 and V9, in every cell under the
top cells. The layer numbers come from the layer map of the platform's
technology file (``CHECK_LYT``). That file gives the pad layer no number, so
the pad layer itself is not checked, only the via that leads to it.

Reset from X
------------

``tb/rxe_xprop_tb.sv`` starts with every flip-flop and memory bit unknown. It
holds both resets low for 20 core cycles with both clocks running and every
input idle (``res_ready`` high, ``scan_en`` low), releases them, and runs 100
core cycles more. From the fourth edge of each clock onward, ``desc_ready``,
``res_valid`` are sampled at every ``clk_core`` edge and ``pay_tready`` at
every ``clk_pb`` edge. The interface allows three edges for the handshakes to
fall, so earlier samples are not judged. Any X or Z fails the run, which prints
the first samples of each port that fails. ``scan_out`` is not a control output
and is not judged. In functional mode it shows the last flip-flop of each
chain, which has no reset, and nothing outside reads it then.

The same bench runs on the RTL and on a netlist. The netlist runs with the
kit's cell models and the project's macro models, without timing. The kit has
Verilog models for the RVT cells only, and ``scripts/cell_models.py`` copies
them under the LVT and SLVT names into ``build/checks``. Taps, fillers and
decaps get empty models.

The run shows only the reset values of this one sequence. A register that
depends on data, or an unknown that appears later, is not covered.

Scan shift
----------

``scripts/scan_chains.py`` traces the eight chains of a stitched netlist from
``scan_in`` to ``scan_out``, through buffers, inverters and the lockup latch.
It gives the length of each chain and whether the chain inverts, since each
``SDFH`` stage passes its data on from ``QN``. When the stitching log
(``scan_stitch.log``) lies beside the netlist, its lengths must agree. A chain
that forks, ends early or holds a flip-flop twice fails, as does a scan
flip-flop on no chain.

``tb/rxe_scan_tb.sv`` then holds ``scan_en`` high, drives both clocks from one
10 ns clock, and shifts a pseudo-random sequence into each chain for the
longest chain's length plus 64 cycles. Every bit that leaves ``scan_out`` is
compared with the bit that entered the chain its length earlier, inverted when
the chain inverts. Each chain thus has at least 64 bits checked, and every one
of them has passed through every stage of the chain.

The run checks shift only. Capture, the scan enable's timing and the fault
coverage of the chains are not checked.

Running the tests
-----------------

``make -f scripts/checks.mk checks-test`` runs ``tests/test_checks.py``, which
needs no layout. It builds small netlists, SPEF, DEF and GDS files of its own,
and plants one fault in each to see the check fail. The reset run is also
checked on a copy of the RTL in which the result formatter's output register
has lost its reset.
