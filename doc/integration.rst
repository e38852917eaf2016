Integration notes
=================

``rxe_engine`` is delivered as a hard block for the ASAP7 stack cut at M7. It
is placed sixteen times behind the prefilter. This chapter gives what the chip
must provide and what it receives. Formats and behaviour at the ports are in
the interface manual (Pohutukawa-RXE interface), and the inside of the block
is in the specification (Pohutukawa-RXE specification).

Release 1.9
-----------

Release 1.9 mends the cost of forking lists at live addresses whose threads
hold one vector (release record 1.9). Nothing changes in the ports' names,
widths, protocols, ordering or results, nor in the supplies, clocks,
budgets, the die (282.420 x 178.200 um) and the pins' edges and layers
(Pohutukawa-RXE interface); the pins move along their edges. The chip must
take release 1.9's abstract, GDS, chain file (eight chains of 1,549 and
1,550 flip-flops) and timing views. The block's own power on the workload
at SS is 8.406 mW (8.339 mW in release 1.8).

Release 1.8 mended the cost of lists whose first words make every survivor
and a fault that dropped a list of exactly 128 threads whose close came
late; results differ from release 1.7's only in windows that met the fault.

Release 1.7 was release 1.6's RTL laid out again with other settings of
synthesis and of the layout's repair; each port's buffer has stood at its pin
since then, so the views lump no wire into ``res_ready``'s pin load.

Release 1.6 mended faults of release 1.5's RTL and grew the die from
277.074 x 174.960 um to 282.420 x 178.200 um. The interface states when the
capture-vector time-out is met, that three results wait before
``res_ready`` low stops the bytes, the reset hold in ``clk_pb`` cycles and
when ``clk_pb`` may stop.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from a clean
checkout. None of them is committed.

====================================  ==========================================
View                                  Contents
====================================  ==========================================
``rxe_engine.gds``                    the layout, cells and macros as instances
``rxe_engine.lef``                    the abstract
``rxe_engine_slow.lib``               timing view at the slow corner, and
                                      likewise ``_typical`` and ``_fast``
``rxe_engine_slow_arrival.tsv``       arrival of each clock at its reference
                                      register, and likewise for the others
``rxe_engine.v``                      the final netlist, with scan
``rxe_engine.spef``                   extracted parasitics
``rxe_engine_chains.txt``             order of each scan chain from its
                                      ``scan_in``, with the inversion at each
                                      stage's input
``func.sdc``, ``shift.sdc``           the constraints of the two modes
``derive_stack.py``                   the script that derives the M7 stack
                                      from the kit
====================================  ==========================================

The chip must derive its own stack with the same script, so that the block's
abstract and the chip agree on the layers. The script removes M8, M9, their
vias and via rules from the technology LEF, the extraction rules and the
routing layer lists, and stops if an abstract uses a removed layer.

The abstract closes every layer that the block uses, M1 to M7 and the
threshold implants, with one obstruction over the whole outline. The pins lie
on the die edge under that obstruction, on M4 at the west and east edges and
on M5 at the south edge, and ``VDD`` and ``VSS`` are the M7 straps.
``make checks-abstract`` holds the abstract to the derived stack, to the pin
plan of the floorplan and to full obstructions over the core on M2 to M7. No
chip router has yet been run against the abstract, so access to pins under the
obstruction is unproven.

Timing views
~~~~~~~~~~~~

============================  =================  ================================
View                          Cell libraries     Use at the chip
============================  =================  ================================
``rxe_engine_slow.lib``       SS, 0.63 V, 100 C  setup
``rxe_engine_typical.lib``    TT, 0.70 V, 25 C   clock slew and typical timing
``rxe_engine_fast.lib``       FF, 0.77 V, 0 C    hold
============================  =================  ================================

The macros have a typical view only, which every corner uses. Each view is
written in a session of its own with one corner loaded, from the functional
constraints without their driving cells, so the chip's own drivers are
counted once. The views describe functional mode (``scan_en`` at 0), and shift
timing of the scan ports is not in them. They are timed on the hand-off SPEF,
which is extracted as the block's sign-off extracts.

The views already carry the block's derates, 0.95 early and 1.05 late, in
their checks and in their clock-to-output arcs and clock tree paths. A chip
that derates its own cells must leave the block's instance at 1.0, or the
block is derated twice.

The port budgets count from the register that the block's sign-off takes as
the mean clock arrival, and a timing model cannot carry that arrival. The
arrival file gives, for each clock, that register and its early and late
arrival, including a ``BUFx4_ASAP7_75t_R`` at the clock pin. An input budget
is then an external delay of the budget plus the late arrival for setup, and
of the early arrival for hold, against the clock at the block's pin. An output
budget is the budget less the late arrival, and minus the early arrival for
hold.

The read-back (``make handoff-check``) builds a top with one instance of the
block and every pin on a port, reads the stack, the cell LEFs, the abstract
and each view in its own session, constrains the ports in this way and
compares the worst slack of each port group with the worst path through each
port of the block's sign-off, timed on the sign-off's own netlist and
parasitics with the functional constraints, one corner a session. The views
are written with a gate's inputs that carry one signal timed one at a time, as
the sign-off times them. The check fails beyond 2 ps either way. On the views
of release 1.5 all 36 comparisons came within 0.50 ps above and 0.53 ps below
the sign-off; on the views of release 1.6 the check failed at ``res_ready``,
whose first cell stood 82 um inside the block, a wire that the views took as
a pin load of 21 fF (release record 1.6, Hand-off). On the views of release
1.7, whose port buffers stand at their pins, all 36 came within 0.57 ps above
and 0.39 ps below the sign-off, and on those of release 1.8 within 0.39 ps
above and 0.72 ps below, and on those of release 1.9 within 0.41 ps above
and 0.37 ps below (release records 1.8 and 1.9, Hand-off). Release 1.4's own run of the
check failed on the slow view's ``res_ready`` hold, because it took the
sign-off's path list, which gives each end point one path and left out that
port's path to the formatter's ``out_valid``; on release 1.4's views the
present check passes all 36 (run record "Hand-off read-back"). Each clock's
root buffer stands at its pin, so the ``clk_core`` pin carries 2.45 fF at the
slow corner in release 1.9 (2.51 fF in release 1.8, 2.45 fF in release 1.7, 2.46 fF in releases 1.6 and 1.5, 2.47 fF in
release 1.4, and 9.00 fF in release 1.1, whose root stood about 58 um of
wire inside the block).

Outline and pins
----------------

The die is 282.420 x 178.200 um (releases 1.6 to 1.9), with the core 2.16 um inside
it on every side. The block has 500 signal pins and its supply straps.
Positions below are pin centres in um from the die's lower left corner, read
from release 1.9's abstract.

================================  ======  =====  ===============================
Pins                              Edge    Layer  Notes
================================  ======  =====  ===============================
``desc_*``                        west    M4     y 0.78 to 177.42
``pay_*``                         west    M4     y 21.80 to 47.34
``res_*``                         east    M4     y 30.06 to 98.51
``clk_core``                      south   M5     x 162.78, under the channel
``clk_pb``                        south   M5     x 7.16, under the ingress region
``rst_*``                         south   M5     x 38.99 and 40.81
``scan_en``, ``scan_out[7:0]``    south   M5     x 89.77 to 116.27
``scan_in[7:0]``                  south   M5     x 0.78 to 281.58
``VDD``, ``VSS``                  top     M7     straps over the whole core
================================  ======  =====  ===============================

The pin placer orders the pins within their edges for the shortest wires,
so their places follow the layout. The abstract of the release holds the
exact places. The block routes signals on M2 to M7 and
clocks on M4 to M7, and draws nothing above M7.

Clocks and resets
-----------------

==============  ==========  =================================================
Clock           Period      Notes
==============  ==========  =================================================
``clk_core``    1.25 ns     insertion delay at most 350 ps, skew at most 80 ps
``clk_pb``      1.0 ns      asynchronous to ``clk_core``
both, shift     10 ns       driven from their own pins by the tester
==============  ==========  =================================================

The ``clk_core`` insertion delay is held to 350 ps so that the block lines up
with the prefilter and the result merger. The chip balances its own tree
against the insertion delays below, from the clock pin to the registers' and
macros' clock pins, on the routed layout of release 1.9 (own clock check,
``make checks-clock``, in the release checkout; the lockup latch counts from
the falling edge). Each clock's root buffer stands at its pin, so the chip's
clock driver sees the root buffer's input and the short wire to it (0.9 um on
``clk_core`` and 29.0 um on ``clk_pb`` in release 1.2).

=============  ========  ==========  ======  ==========  ==========  =========
Clock          Corner    Sinks       Macro   Latest, ps  Earliest    Skew, ps
                                     pins
=============  ========  ==========  ======  ==========  ==========  =========
``clk_core``   SS        11,692      10      302.6       258.1       44.5
``clk_core``   TT        11,692      10      220.2       188.7       31.6
``clk_core``   FF        11,692      10      173.6       149.8       23.8
``clk_pb``     SS        737         0       130.4       122.5       7.9
``clk_pb``     TT        737         0       96.4        88.7        7.6
``clk_pb``     FF        737         0       78.4        70.2        8.2
=============  ========  ==========  ======  ==========  ==========  =========

The 379 ``ICGx1_ASAP7_75t_R`` clock gates of the RTL stand in these trees,
and their sinks count among the table's; the block's tree balances their
branches against the free ones. In release 1.9 the latest ``clk_core`` sink
at SS is capture bank 3's clock pin, 28.1 ps after the mean arrival of the
sinks (the specification allows 50 ps), and it sets the insertion delay of
302.6 ps, within the requirement's 350 ps and 2.6 ps over the
specification's tree target of 300 ps; the skew over all sinks is 44.5 ps,
within the requirement's 80 ps (301.5 and 34.8 ps in release 1.8). The skew
between registers by branch class is 33.7 ps, within the
specification's target of 50 ps (Timing, Clock tree targets). These are the block's own figures and need
nothing from the chip but an allowance for the insertion delay.

Reset sequencing
~~~~~~~~~~~~~~~~

Both resets are asynchronous at the pins and are synchronized inside, each
domain asserting and releasing its own copy on its own clock. Both clocks must
run while a reset is held, for at least 16 cycles of ``clk_core`` and 10
cycles of ``clk_pb``. The program memories keep their contents through
``rst_core_n``, which clears the rule table, so a chip may reload only the
rule entries after it. After ``rst_pb_n`` the payload source must restart at
a packet boundary. After ``rst_core_n`` alone it may go on: candidates after
the reset take new tags, so the rest of a cut packet is older than all of
them and is dropped. The interface manual
(Pohutukawa-RXE interface, section Resets) gives the effect of each reset at
the ports.

Port budgets
------------

The block meets the budgets below with the outside share taken from the mean
clock arrival at its registers.

=============================  ==========  ===========  ==============
Ports                          Clock       Outside      Source
=============================  ==========  ===========  ==============
``desc_valid``, ``desc_data``  clk_core    500 ps in    specification
``res_valid``, ``res_data``    clk_core    560 ps out   specification
``pay_t*`` inputs              clk_pb      400 ps in    specification
``desc_ready``                 clk_core    560 ps out   specification
``res_ready``                  clk_core    500 ps in    specification
``pay_tready``                 clk_pb      450 ps out   specification
``scan_*`` (shift)             both        2500 ps      specification
=============================  ==========  ===========  ==============

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. The grid runs
straps on M5, M6 and M7, and the block is fed from bumps above its M7 straps.
The drop analysis assumes one bump of each rail on a 50 um square lattice,
with the ``VSS`` lattice offset by 25 um in both directions, and a bump pad 16
um wide that reaches every M7 strap of its rail beneath it. The ``VDD`` lattice
starts at (10, 10) um from the die's lower left corner, which puts 24 ``VDD``
bumps (x 10 to 260, y 10 to 160) and 15 ``VSS`` bumps (x 35 to 235, y 35 to
135) over the die of releases 1.6 to 1.8, as over the smaller dies before it. The
sign-off's configuration lists the feed points that they give (630 on ``VDD``
and 405 on ``VSS``; 544 and 405 on the die of release 1.4, whose top row of
``VDD`` pads stood partly past the core). On this assumption the layout of
release 1.8 drops 1.65% on ``VDD`` and 1.45% on ``VSS`` at SS, against 2.5%
(1.66% and 1.45% in release 1.7, 1.54% and 1.56% in release 1.4). With one contact point at the centre of each bump instead, the drop read
4.41% on ``VDD`` and 4.77% on ``VSS`` at placement in run p06c
(``runs/place_feed.rst``, the frozen RTL in the outline of release 1.0), over
the 2.5% budget, so the pads must reach the straps as assumed.

On the testbench's workload at SS the block draws 58.2 mW (release 1.8). The
macros take 49.8 mW of it: 27.0 mW are the specification's estimates (2 mW for
each of the four ``fakeram7_128x64``, 4 mW for each of the four
``fakeram7_64x256`` and 3 mW for the ``fakeregfile_64x64``), and 22.8 mW are
the macros' own Liberty power. The block's own 8.34 mW are 1.71 mW in the
registers, 1.94 mW in the clock tree and 4.69 mW in the other logic and hold
buffers (8.28 mW in release 1.7, 8.55 mW in release 1.6, 8.24 mW in release
1.5, 7.27 mW in release 1.4, before the wide lanes). Leakage is 1.69 mW. After routing, logic cells off the clock
nets were moved from the low to the regular threshold voltage as far as a
25 ps setup guard allowed, and the netlist and views carry the moved cells. The
macro figures are estimates, since the macros have typical views only.

The static drop budget of 2.5% of the supply is the block's whole budget. A
chip that adds its own drop above the bumps must share the budget out between
the levels.

Test
----

Full scan in eight chains of 1,547 and 1,548 flip-flops (release 1.8),
entered at
``scan_in[7:0]`` and leaving at ``scan_out[7:0]``. ``scan_en`` must be held at
1 during shift and at 0 in functional operation, where the sign-off's two
modes hold it by case analysis. In shift both clocks run at 10 ns from their
own pins, and the scan ports have 2.5 ns each way. Chain 0 starts with the
``clk_pb`` flip-flops and continues on ``clk_core`` after a lockup latch. The
members of each chain are fixed when the chains are stitched after global
placement, and their order is set again once the clock tree stands, branch by
branch, so that neighbours in a chain mostly share a leaf clock buffer. The
order therefore changes with the layout, and ``rxe_engine_chains.txt`` gives
it for the handed-off netlist. The scan flip-flops of ASAP7 have only an
inverted output, so every flip-flop inverts the data that it passes on, and
the chip's pattern generator must allow for it. The file gives the inversion
at each stage's input, counted from ``scan_in``. In release 1.2, 10,167 of
the 11,257 links between flip-flops share a leaf buffer, chain 0's ``clk_pb``
flip-flops are ordered among themselves ahead of the latch. In release 1.8
the shift mode signed off with +662.3 ps of setup at SS and +7.8 ps of hold at
FF. Every clock gate's test enable is ``scan_en``, so every gated flip-flop
shifts. The own
scan check shifts a pattern through every chain of the final netlist in
simulation. The synchronizer stages are not in the chains. The macros are not tested by
scan.

What the sign-off could not judge
---------------------------------

- The SRAM macros have typical Liberty views only, derated by 10% at every
  corner. Timing through them, their power and the drop are estimates.
- The kit's DRC deck ran on 101 of the die's 504 windows, as the sign-off
  command draws them, and 172,719 markers in 12 rules that stock blocks break
  too were not judged (release 1.5).
- The kit has no LVS device deck, so LVS traced metal and vias against the
  database's nets.
- The drop rests on the bump lattice and pad above, which the chip must
  provide.
- The timing views describe functional mode only.
