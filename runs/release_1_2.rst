Release 1.2
===========

Release 1.2 is commit 31c9952 of the main branch. It keeps release 1.1's RTL
(frozen at 2aa57a2), outline and die, and recovers the area and power that
hold repair and the clock root spent: the chains are ordered along the clock
tree, hold repair pads only the ends that miss with delay cells and margins
set from release 1.1's drift, each clock's root buffer stands at its pin, a
leakage stage moves cells off the critical paths to the regular threshold
voltage, and the inputs' budgets in the flow allow for the sign-off's own pick
of their reference register (run record "Hold buffers and power of the 48%
layout").

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 31c9952 with
an empty build folder and the specification's locked limits beside it. It
built the design from the RTL to GDS (its final DEF is byte for byte that of
run r10), ran the whole sign-off command on eight cores and the own checks
beside it, and recorded the figures in ``runs/signoff.csv``. It took 51
minutes, the flow included.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  bench        16 of 16 items passed, 88 s
   PASS  crossings    5 of 5 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  grid         7 of 7 items passed, 317 s
   PASS  placement    4 of 4 items passed, 394 s
   PASS  equiv        6 of 6 items passed, 412 s
   PASS  lvs          7 of 7 items passed, 567 s
   PASS  macros       15 of 15 items passed, 1310 s
   PASS  electrical   13 of 13 items passed, 1442 s
   PASS  parasitics   3 of 3 items passed, 1448 s
   PASS  slack        36 of 36 items passed, 1450 s
   PASS  corners      11 of 11 items passed, 1450 s
   PASS  gatesim      24 of 24 items passed, 1717 s
   PASS  power        4 of 4 items passed, 1794 s
   PASS  drc          3 of 3 items passed, 1830 s
   PASS  mutants      2 of 2 items passed, 1896 s
   PASS  rtl          7 of 7 items passed, 1916 s
   PASS  ir           2 of 2 items passed, 2377 s
   PASS  routing      6 of 6 items passed, 2428 s
   PASS  exceptions   3 of 3 items passed, 2537 s
   PASS  constrained  19 of 19 items passed, 2537 s
   PASS  clocks       16 of 16 items passed, 2537 s
   PASS  sdc          23 of 23 items passed, 2538 s
   OPEN  goals        5 of 7 items passed, 0 s
           fail bench_step_cost_ratio_backref: 1.211 (at most 1.05) [open: ...]
           fail block_power_mw: 9.4416 (at most 9.3) [open: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rxe_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN. The goals hold the cell area (12,643.6 um2,
below 12,964), setup (+31.5 ps, at least +25) and hold (+6.2 ps, at least +5),
die area and the bench's step cost; the two open items are the goal on
``step_cost_ratio_backref``, 1.211 against 1.05, and the block's power without
the macros, 9.442 mW against 9.3 mW, both listed in ``tb/pending``. Every own
check passed (excerpt; the names in brackets are the make targets, and
the scan check shifted through each chain of the final netlist, checking 64 or
65 bits at its ``scan_out``):

.. code-block:: text

   hold buffers: pass, 441 (at most 2300) of 755942 components; 139 HB1xp67_ASAP7_75t_R, 131 HB2xp67_ASAP7_75t_R, 72 BUFx2_ASAP7_75t_R, 66 BUFx4_ASAP7_75t_R, 30 HB3xp67_ASAP7_75t_R, 3 HB4xp67_ASAP7_75t_R
   XPROP PASS                       (checks-xprop, RTL)
   XPROP PASS                       (checks-xprop-netlist, final netlist)
   scan chains: pass, lengths 1408 1408 1408 1409 1408 1408 1408 1409, inverted 00010001
   chain 0: length 1408, 65 bits checked, 0 wrong   (chains 1 to 7: 0 wrong each)
   SCAN PASS
   slvt share: pass, 0.0% SLVT (max 25%), 0 of 88774 cells (76604 RVT, 12170 LVT) in rxe_engine.v
   clock tree: pass, slow corner: insertion 274.5 ps (max 350), skew 30.7 ps (max 80) over 10562 sinks
   track table: pass, M5 23.5% power 14.8% signal, M6 26.1% power 18.9% signal, M7 22.0% power 10.0% signal
   gds layers: pass, 0 shapes above M7 (V7 75, M8 80, V8 85, M9 90, V9 95) in rxe_engine.gds
   pass  utilization  49.5% (cells, taps and macros over the core), starting 48.0%
   floorplan check: 9 of 9 targets met

=============================  =============================
Figure                         Value
=============================  =============================
die                            262.98 x 166.05 um, 43,668 um2
setup slack, func, SS          +31.5 ps (``clk_pb`` +238.4 ps)
setup slack, func, TT / FF     +261.9 / +385.3 ps
setup slack, shift, SS         +651.7 ps
hold slack, func, FF           +6.2 ps
hold slack, SS / TT            +34.9 / +18.3 ps
clock slew at TT               30.7 ps
drop, SS, VDD / VSS            1.56% / 1.57%
power, workload, SS            59.276 mW, 49.834 mW of it in the macros
block power without macros     9.442 mW
leakage                        1.505 mW, 1.160 mW of it in the macros
synthesized cells              78,710 (77,719 without buffers and ties)
placed cells, cell area        88,774, 12,643.6 um2
hold buffers                   441
utilization, routed            49.5%
wire length                    897,721 um
DRC, routing                   0 violations
coverage, lines / branches     98.4% / 96.2%
mutants, all / control         96.7% / 100%
=============================  =============================

Hand-off
--------

In the same checkout ``make handoff`` wrote every view from that layout
(15 minutes on four threads, beside the sign-off), ``make handoff-check`` read
them back against this sign-off's report, and ``make checks-abstract`` held
the abstract to the derived stack and the pin plan:

.. code-block:: text

   read back: pass, 36 slacks at 3 corners, views at most 1.62 ps above the sign-off (limit 2) and 0.69 ps below it (limit 2); sign-off run OPEN
   abstract check: pass, rxe_engine in rxe_engine.lef, 0 faults; 500 signal pins, 500 on their planned edge and layer; obstructions on M2, M3, M4, M5, M6, M7; layers of tech.lef

The largest difference is ``res_ready``'s hold at the slow corner (+1.62 ps).
The ``clk_core`` pin of the views carries 2.51 fF at the slow corner, 2.69 fF
at the typical and 2.97 fF at the fast one, where release 1.1's carried 9.00,
9.18 and 9.45 fF.

========  ========  =========  ===========  ===========  =========
Corner    Clock     Pin (fF)   Insertion    Insertion    Mean
                               min (ps)     max (ps)     arrival
========  ========  =========  ===========  ===========  =========
slow      clk_core  2.51       230.0        301.0        265.3
slow      clk_pb    2.48       109.0        140.6        128.6
typical   clk_core  2.69       169.6        223.7        195.3
typical   clk_pb    2.66       80.3         103.4        94.0
fast      clk_core  2.97       135.8        180.8        156.5
fast      clk_pb    2.94       64.2         83.7         75.0
========  ========  =========  ===========  ===========  =========

Release run
-----------

``signoff run signoff/rxe_engine.toml --release`` then judged the block in
the same checkout with the release bars, comparing its figures with the record
that the ``make signoff`` run had written (38 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 475 s
   PASS  lvs          7 of 7 items passed, 589 s
   PASS  electrical   13 of 13 items passed, 913 s
   PASS  slack        36 of 36 items passed, 917 s
   PASS  power        4 of 4 items passed, 1599 s
   PASS  drc          3 of 3 items passed, 1848 s
   PASS  mutants      2 of 2 items passed, 1911 s
   PASS  ir           2 of 2 items passed, 2155 s
   PASS  routing      6 of 6 items passed, 2264 s
   FAIL  goals        5 of 7 items passed, 0 s
           fail bench_step_cost_ratio_backref: 1.211 (at most 1.05) [open: ...]
           fail block_power_mw: 9.4416 (at most 9.3) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL rxe_engine (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The other 17 checks passed as in the ``make signoff`` run and are left out of
the excerpt. The verdict is SIGNOFF FAIL: 28 checks passed, the lock and the
record included, and the only failures are the two listed goals, which the
release bars fail as open items. Release 1.2 is therefore made with both
listed, and the block is not signed off at those targets.

Open in this release
--------------------

- ``step_cost_ratio_backref`` 1.2110 against 1.05, after three designs of the
  backreference path (``backref_throughput.rst``).
- The block's power without the macros, 9.442 mW on the workload at SS
  against this release's target of 9.3 mW, after three attempts
  (``recovery.rst``). The registers' clock pins (3.38 mW), the clock tree
  (2.44 mW) and the long nets' switching are left, and nearly all the
  low-threshold cells that remain lie on paths under 50 ps of setup slack.
- The SRAM macros have typical views only, so timing through them, their
  power and the drop are estimates.
- The drop rests on 16 um bump pads over the M7 straps.
- The timing views cover functional mode only, and no chip router has been
  run against the abstract.
- One mutant of the sign-off's draw survives; it is argued equivalent.
- The sign-off and the flow pick the port budgets' reference register apart:
  clocked 10.2 ps apart at the fast corner in run r08 and 8.5 ps at the slow
  corner in run r09. The flow allows 12 ps for hold and 10 ps for setup; a
  layout whose picks differ by more needs the allowances measured again.
