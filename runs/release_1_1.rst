Release 1.1
===========

Release 1.1 is commit ca98e34 of the main branch. It lays the block out in
the outline sized at the specification's 48% starting utilization
(``route_outline.rst``), and it gives the bench a test that catches the
program map's gate mutant, holds the hand-off views to 2 ps of the sign-off,
and repairs the scan enable's buffer tree with its case analysis lifted.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of ca98e34 with
an empty build folder and the specification's locked limits beside it. It
built the design from the RTL to GDS (its final DEF is byte for byte that of
run r06), ran the whole sign-off command on eight cores and the own checks
beside it, and recorded the figures in ``runs/signoff.csv``. The sign-off
took 61 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  bench        16 of 16 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 261 s
   PASS  crossings    5 of 5 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 552 s
   PASS  grid         7 of 7 items passed, 874 s
   PASS  placement    4 of 4 items passed, 957 s
   PASS  lvs          7 of 7 items passed, 1446 s
   PASS  electrical   13 of 13 items passed, 1676 s
   PASS  parasitics   3 of 3 items passed, 1685 s
   PASS  slack        36 of 36 items passed, 1689 s
   PASS  corners      11 of 11 items passed, 1690 s
   PASS  macros       15 of 15 items passed, 1892 s
   PASS  gatesim      24 of 24 items passed, 1908 s
   PASS  power        4 of 4 items passed, 2068 s
   PASS  mutants      2 of 2 items passed, 3100 s
   PASS  drc          3 of 3 items passed, 3106 s
   PASS  exceptions   3 of 3 items passed, 3431 s
   PASS  constrained  19 of 19 items passed, 3432 s
   PASS  clocks       16 of 16 items passed, 3432 s
   PASS  sdc          23 of 23 items passed, 3433 s
   PASS  ir           2 of 2 items passed, 3501 s
   PASS  routing      6 of 6 items passed, 3617 s
   PASS  rtl          7 of 7 items passed, 3666 s
   OPEN  goals        2 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rxe_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN. The only open item is the goal on
``step_cost_ratio_backref``, 1.211 against 1.05, which ``signoff/pending``
lists. Every own check passed: the four-state reset runs on the RTL and the
final netlist, the scan shift run (eight chains of 1408 or 1409), the SLVT
share (0%), the clock check (``clk_core`` insertion 254.1 ps and skew 34.0 ps
at SS), the track table, the GDS layer check (no shape above M7) and the
floorplan check (50.3% routed, 9 of 9 targets met).

=============================  =============================
Figure                         Value
=============================  =============================
die                            262.98 x 166.05 um, 43,668 um2
setup slack, func, SS          +44.1 ps
setup slack, func, TT / FF     +306.7 / +406.6 ps
setup slack, shift, SS         +659.0 ps
hold slack, func, FF           +11.9 ps
hold slack, SS / TT            +28.2 / +22.5 ps
clock slew at TT               32.3 ps
drop, SS, VDD / VSS            1.56% / 1.57%
power, workload, SS            59.6 mW, 49.8 mW of it in the macros
synthesized cells              78,710 (77,719 without buffers and ties)
placed cells, cell area        92,955, 12,964 um2
utilization, routed            50.3%
DRC, routing                   0 violations
coverage, lines / branches     98.4% / 96.2%
mutants, all / control         96.7% / 100%
=============================  =============================

Hand-off
--------

In the same checkout ``make handoff`` wrote every view from that layout,
``make handoff-check`` read them back against the whole sign-off's report,
and ``make checks-abstract`` held the abstract to the derived stack and the
pin plan (``handoff_read_back.rst``):

.. code-block:: text

   read back: pass, 36 slacks at 3 corners, views at most 1.92 ps above the sign-off (limit 2) and 1.60 ps below it (limit 2); sign-off run OPEN
   abstract check: pass, rxe_engine in rxe_engine.lef, 0 faults; 500 signal pins, 500 on their planned edge and layer; obstructions on M2, M3, M4, M5, M6, M7; layers of tech.lef

Release run
-----------

``signoff run signoff/rxe_engine.toml --release`` then judged the block in
the same checkout with the release bars, comparing its figures with the record
that the ``make signoff`` run had written (62 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1841 s
   PASS  electrical   13 of 13 items passed, 1834 s
   PASS  drc          3 of 3 items passed, 2945 s
   PASS  mutants      2 of 2 items passed, 2960 s
   PASS  ir           2 of 2 items passed, 3587 s
   PASS  routing      6 of 6 items passed, 3688 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail bench_step_cost_ratio_backref: 1.211 (at most 1.05) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rxe_engine (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The other 21 checks passed as in the ``make signoff`` run and are left out of
the excerpt. The verdict is SIGNOFF FAIL: 28 checks passed, the lock and the
record included, and the only failure is the goal on
``step_cost_ratio_backref``, which the release bars fail as an open item.
Release 1.1 is therefore made with it listed, and the block is not signed off
at that target.

Open in this release
--------------------

- ``step_cost_ratio_backref`` 1.2110 against 1.05, after three designs of the
  backreference path (``backref_throughput.rst``).
- The SRAM macros have typical views only, so timing through them, their
  power and the drop are estimates.
- The drop rests on 16 um bump pads over the M7 straps.
- The timing views cover functional mode only, and no chip router has been
  run against the abstract.
- One mutant of the sign-off's draw survives; it is argued equivalent.
