Release 1.3
===========

Release 1.3 is commit ec10d1c of the main branch. It is release 1.2's layout
with one functional ECO: a window whose next list would hold more than 128
threads ends with status *list limit* (8'h07) in place of *unverified*
(8'h02). The RTL, model, testbench and vector changes stand as patches in
``eco/list_limit/``, and the ECO is a scripted stage on release 1.2's routed
database (run record "List-limit ECO").

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of ec10d1c with
an empty build folder and the specification's locked limits beside it. It took
81 minutes on eight cores. Its bench and vectors are those of ec10d1c. The
three list-limit windows with tags 000027 to 000029 were added after it, at
7580da6, and release 1.3's sign-off did not run them; the bench of release 1.4
does.

It first rebuilt release 1.2 from the RTL to GDS. The final DEF is byte for
byte that of run r10, and the sign-off of ``signoff/rxe_engine.toml`` gave
SIGNOFF OPEN with 27 checks passed and only the two listed goals open, as for
release 1.2, with every own check passing.

It then applied the patches to the copy, synthesized it, ran the ECO stage on
that database and signed off ``signoff/rxe_engine_eco.toml`` beside the own
checks on the ECO layout. The ECO layout's DEF is byte for byte that of run
e01.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  bench        16 of 16 items passed, 82 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  placement    4 of 4 items passed, 177 s
   PASS  crossings    5 of 5 items passed, 221 s
   PASS  design       14 of 14 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 352 s
   PASS  grid         7 of 7 items passed, 455 s
   PASS  frozen       7 of 7 items passed, 475 s
   PASS  equiv        6 of 6 items passed, 587 s
   PASS  lvs          7 of 7 items passed, 686 s
   PASS  electrical   13 of 13 items passed, 795 s
   PASS  parasitics   3 of 3 items passed, 797 s
   PASS  slack        36 of 36 items passed, 800 s
   PASS  corners      11 of 11 items passed, 800 s
   PASS  macros       15 of 15 items passed, 904 s
   PASS  power        4 of 4 items passed, 1106 s
   PASS  gatesim      24 of 24 items passed, 1225 s
   PASS  exceptions   3 of 3 items passed, 1516 s
   PASS  clocks       16 of 16 items passed, 1516 s
   PASS  constrained  19 of 19 items passed, 1516 s
   PASS  sdc          23 of 23 items passed, 1517 s
   PASS  ir           2 of 2 items passed, 1615 s
   PASS  drc          3 of 3 items passed, 1624 s
   PASS  mutants      2 of 2 items passed, 1626 s
   PASS  rtl          7 of 7 items passed, 1716 s
   PASS  routing      6 of 6 items passed, 1746 s
   OPEN  goals        9 of 11 items passed, 0 s
           fail bench_step_cost_ratio_backref: 1.211 (at most 1.05) [open: ...]
           fail block_power_mw: 9.4526 (at most 9.3) [open: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rxe_engine_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN. The ECO's own targets hold: no start cell moved
(``cells_moved`` 0), 129 cells added (at most 150), 24 removed and 467 nets
rerouted, with the ports, pins, pin order, outline, placement and clock tree
of release 1.2 kept apart from the named cells. The equivalence check proved
the ECO netlist against the resynthesized patched RTL, and the RTL check
against the patched RTL. Release 1.2's guards held: setup +31.6 ps at SS
(+263.3 ps TT, +385.3 ps FF, +651.7 ps in shift) with no negative slack in any
corner or mode, hold +6.2 ps at FF, electrical, drop 1.56% and 1.57%, DRC, LVS
and routing clean. The own checks passed: 441 hold buffers (at most 2,300),
``clk_core`` insertion 274.4 ps and skew 30.7 ps at SS, no SLVT cell, no
shape above M7, four-state simulation of the patched RTL and of the ECO
netlist, the shift through all eight chains (1,408 to 1,412 long), and the
floorplan at 49.5%.

Worst paths
-----------

The five worst paths of the ECO layout in function mode, from the sign-off's
reports:

==========  ==================================  =================================
Setup, SS   Start point                         End point
==========  ==================================  =================================
31.6 ps     g_lane[3].u_lane.u_program.u_macro  u_merge.empty[7]$_DFFE_PP_
31.9 ps     g_lane[3].u_lane.u_program.u_macro  u_merge.empty[6]$_DFFE_PP_
31.9 ps     u_capture.g_bank[3].u_bank.u_macro  u_merge.unverified$_DFF_P_
32.8 ps     g_lane[3].u_lane.u_program.u_macro  u_sequencer.ex_slot[21]$_DFFE_PP_
33.1 ps     g_lane[1].u_lane.u_program.u_macro  u_merge.empty[2]$_DFFE_PP_
==========  ==================================  =================================

==========  ======================================  ======================================
Hold, FF    Start point                             End point
==========  ======================================  ======================================
6.2 ps      u_decoder.config_data[50]$_DFFE_PP_     g_lane[0].u_lane.u_program.u_macro
6.3 ps      u_decoder.config_data[54]$_DFFE_PP_     g_lane[0].u_lane.u_program.u_macro
6.5 ps      u_capture.g_lane[2].early[122]$_DFF_P_  u_capture.g_lane[1].early[122]$_DFF_P_
7.1 ps      u_decoder.config_data[44]$_DFFE_PP_     g_lane[0].u_lane.u_program.u_macro
7.4 ps      g_lane[1].u_lane.ptr[1]$_DFFE_PP_       u_capture.g_bank[3].u_bank.u_macro
==========  ======================================  ======================================

Hand-off
--------

In the same checkout ``make eco-handoff-check`` wrote the ECO layout's views
into ``build/eco/list_limit/handoff/`` and read them back against the ECO
configuration's own slack run: at every corner the views came within 1.62 ps
of the sign-off's port slack on the optimistic side and 0.67 ps on the
pessimistic side, against 2 ps either way. The chain file was written from the
ECO netlist, with the six new flip-flops in their chains. ``make
checks-abstract`` on the ECO's abstract passed: 500 signal pins, each on its
planned edge and layer, and obstructions on M2 to M7.

Release run
-----------

``signoff run signoff/rxe_engine_eco.toml --release`` in the same checkout, on
the same ECO layout, took 28 minutes and gave SIGNOFF FAIL with 29 checks
passed, the lock, ``frozen`` and ``record`` among them. Only the goals failed,
on the two items that ``tb/pending`` lists, since a release run admits no open
item.

.. code-block:: text

   FAIL  goals        9 of 11 items passed, 0 s
           fail bench_step_cost_ratio_backref: 1.211 (at most 1.05) [open: ...]
           fail block_power_mw: 9.4526 (at most 9.3) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL rxe_engine_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

CI
--

A dry run of ``.ci/run`` in a fresh clone of ec10d1c with an empty home folder
passed its six steps (the model self-test with the ECO's patched model and
vector check, the function checks of both configurations, the flow through
global placement with its checks, the early sign-off and the floorplan check)
in 639 s.

Open
----

- ``step_cost_ratio_backref`` 1.2110 against 1.05 and the block's power
  without the macros, 9.453 mW against 9.3 mW, stand in ``tb/pending`` under
  both configurations.
- Three targeted mutants of the ECO's new lines survive, argued in the run
  record: one equivalent, two that change the status only where the interface
  allows either.
- The capture-vector timeout was not provoked in the bench.
- The SRAM macros have typical views only, the drop assumes 16 um bump pads,
  the views cover functional mode only, and no chip router has been run
  against the abstract, as for release 1.2.
- Commits after ec10d1c add three list-limit windows and the targeted mutant
  runs (run record "List-limit ECO"). The release's sign-off was not run again
  with them.
