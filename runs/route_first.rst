First routed layout
===================

The netlist of this run came from synthesis with 56,773 cells and 10,379
registers. The flow ran from the floorplan through placement as before, then
through the clock tree, global and detailed routing, one check on extracted
wires and the finish stage, and the GDS was merged with KLayout. The whole
run from the floorplan to the GDS took about five minutes on eight threads.

Clock tree
----------

The ten clock pins of the nine macros were taken off ``clk_core`` while the
tree was built and then joined to the nearest leaf net that is not behind a
clock gate, between 2.9 and 28.7 um from its buffer. Clock wires were
estimated on M5, and the tree was built from LVT buffers (``BUFx4`` to
``BUFx12f``, a ``BUFx16f`` root) with a skew limit of 40 ps.

==================================  ====================  ==================
Figure                              ``clk_core``          ``clk_pb``
==================================  ====================  ==================
sinks                               9643                  737
clock buffers                       696                   85
latency at the slow corner (tree)   260.1 to 274.6 ps     141.2 to 147.0 ps
==================================  ====================  ==================

On the routed layout the project's clock check read, over 9653 sinks of
``clk_core`` (the macro pins included):

.. code-block:: text

   corner    sinks macros    max ps    min ps   mean ps   skew ps
   slow       9653     10     275.5     227.5     241.7      48.0
   typical    9653     10     201.1     168.4     178.4      32.8
   fast       9653     10     161.5     134.8     143.0      26.7

That meets the targets of 350 ps and 80 ps. The check as committed stops on
this layout because it counts ten macro clock pins but finds only nine among
the registers (see the end of this record), so these figures come from a copy
that also times ``rclk`` of the thread list.

Repair and routing
------------------

Hold was repaired at both corners with a margin of 15 ps after the tree. Most
of the 3,249 hold buffers went on scan paths (``SI`` pins), which have hold
checks in both modes. The repair on the global routes added 967 more. Global
routing ended with no overflow: 5,376 gcell edges passed the adjusted capacity
before repair and 3,170 after it, all with free tracks left. Detailed routing
reached zero violations in six iterations (90 s), with 709,709 um of wire and
963,808 vias.

===========================  ===========  ===========  ===========  ===========
Stage                        Setup slow   Hold slow    Hold fast    Area (um2)
===========================  ===========  ===========  ===========  ===========
placement                    +59.0 ps     not timed    not timed    17,658
clock tree, repaired         +10.6 ps     +17.9 ps     +15.0 ps     18,098
global route, before repair  -20.0 ps     -12.5 ps     -8.6 ps      18,098
global route, repaired       +21.4 ps     +34.1 ps     +13.3 ps     18,300
routed, extracted            +25.2 ps     +33.1 ps     +11.9 ps     18,300
===========================  ===========  ===========  ===========  ===========

Both margins of the repair round on extracted wires were met, so that stage
changed nothing. The worst setup paths run from ``u_sequencer.match_ptr`` and
``u_formatter.pending_ptr`` through the capture unit's compare chain (one
``FAx1``) to ``u_capture.same_taken`` and ``same_offered``.

Sign-off
--------

``signoff run ... --only slack,electrical`` passed all 36 slack items and all
13 electrical items. Its worst setup slack was +50.7 ps (func, slow) and its
worst hold slack +11.4 ps (fast, a scan path in the merge unit's table). The
run with ``--only placement,macros,grid,routing,antenna`` passed placement,
macros, grid and routing (no router marker, no open, short or wire outside
the die), and antenna had nothing to judge on this kit. The layout has 68,576
cells besides taps and fillers, a cell area of 10,252 um2 and 709,710 um of
signal wire.

The project's own checks on the final outputs gave:

=========================  =========================================================
Check                      Result
=========================  =========================================================
``checks-gds``             pass, no shape above M7
``checks-slvt``            pass, no SLVT cell (53,697 RVT, 14,870 LVT)
``checks-tracks``          pass, M5 24.1% power and 13.4% signal
``checks-xprop-netlist``   pass, 0 of 261 samples unknown
``checks-scan``            fails in the chain trace, see below
``checks-clock``           fails on the macro count, see below
=========================  =========================================================

Open points
-----------

The chain trace of ``checks-scan`` follows a chain only to a net that an
``assign`` joins to ``scan_out``. Once the placement stage buffers the ports,
the last buffer drives the port net itself, so the trace reports every chain
as ending short of its port. A copy of the trace that also accepts a net named
like the port found eight chains of 1294 and 1295 flip-flops on the final
netlist, the same lengths as the stitching log, and the shift simulation of
the final netlist with those lengths passed (0 wrong bits in 64 on each
chain). The stitching is right and the trace has to change.

The clock check counts every clock pin of the macros, but ``all_registers``
returns ``wclk`` of the thread list and not ``rclk``, which clocks no storage
group in the macro's Liberty, so the check finds 9 of 10 pins and stops.

Not run here: DRC and LVS of the GDS, power and drop at the typical corner,
equivalence of the routed netlist.
