Release 1.4
===========

Release 1.4 is commit d247db2 of the main branch. It is a new spin of the
block from its RTL: the list-limit change of release 1.3 is folded into the
RTL, model, bench and vectors, and 44 more register groups stand behind clock
gates, 366 in all (run record "Clock gating"). Function, ports, widths,
ordering and throughput are those of release 1.3. The layout was placed and
routed anew in release 1.2's outline with the same macro places and pin
order.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of d247db2 with
an empty build folder and the specification's locked limits beside it. It took
39 minutes on eight cores. Its bench and vectors are those of d247db2,
``list_limit_last.vec`` and the list-limit windows 000027 to 000029 included.
The flow built the RTL to GDS, and its final DEF is byte for byte that of run
r14. The sign-off ran beside the own checks, and the register-bank table and
the gating rule ran after it on its power table.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 68 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  placement    4 of 4 items passed, 121 s
   PASS  crossings    5 of 5 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 345 s
   PASS  lvs          7 of 7 items passed, 486 s
   PASS  grid         7 of 7 items passed, 534 s
   PASS  electrical   13 of 13 items passed, 872 s
   PASS  parasitics   3 of 3 items passed, 874 s
   PASS  slack        36 of 36 items passed, 876 s
   PASS  corners      11 of 11 items passed, 876 s
   PASS  power        4 of 4 items passed, 981 s
   PASS  macros       15 of 15 items passed, 1273 s
   PASS  gatesim      24 of 24 items passed, 1307 s
   PASS  drc          3 of 3 items passed, 1614 s
   PASS  mutants      2 of 2 items passed, 1652 s
   PASS  ir           2 of 2 items passed, 1676 s
   PASS  rtl          7 of 7 items passed, 1868 s
   PASS  constrained  19 of 19 items passed, 1888 s
   PASS  exceptions   3 of 3 items passed, 1888 s
   PASS  clocks       16 of 16 items passed, 1888 s
   PASS  sdc          23 of 23 items passed, 1888 s
   PASS  routing      6 of 6 items passed, 1898 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        6 of 7 items passed, 0 s
           fail bench_step_cost_ratio_backref: 1.211 (at most 1.05) [open: ...]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rxe_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN: the only open item is the goal that
``tb/pending`` lists, ``step_cost_ratio_backref`` at 1.211 against 1.05. The
block's power without the macros met its new goal, 7.270 mW against 8.5 mW
(9.453 mW in release 1.3). Setup was +32.8 ps at SS (+274.3 ps TT, +384.7 ps
FF, +667.9 ps in shift) with no negative slack in any corner or mode, and hold
+6.6 ps at FF. Electrical limits, the drop (1.54% on ``VDD`` and 1.56% on
``VSS``), DRC, LVS and routing passed. The cell area is 12,324.5 um2 and the
die 43,668 um2. Coverage was 98.5% of lines and 96.4% of branches, and the
mutants check caught 96.7% of all mutants and 100% of the control set, as for
release 1.3.

Every own check passed: 614 hold buffers (at most 2,300), ``clk_core``
insertion 272.9 ps and skew 46.4 ps at SS (at most 350 and 80 ps), no SLVT
cell, no shape above M7, the four-state runs of the RTL and of the netlist,
the shift through all eight chains (1,409 or 1,410 long), the floorplan at
48.0% placed and 48.7% routed, the lockstep check against 6765fa0 (12 of 12
runs), the register-bank table (9,405 of 11,295 flip-flops behind a gate,
83.3%) and the gating rule (366 gates, as the specification states).

Worst paths
-----------

The five worst paths in function mode, from the sign-off's reports:

==========  ==================================  ==========================
Setup, SS   Start point                         End point
==========  ==================================  ==========================
32.8 ps     g_lane[3].u_lane.u_program.u_macro  u_merge.empty[6]$_DFFE_PP_
32.8 ps     g_lane[3].u_lane.u_program.u_macro  u_merge.empty[7]$_DFFE_PP_
34.2 ps     g_lane[2].u_lane.u_program.u_macro  u_merge.empty[5]$_DFFE_PP_
34.7 ps     g_lane[0].u_lane.u_program.u_macro  u_merge.empty[1]$_DFFE_PP_
35.1 ps     g_lane[2].u_lane.u_program.u_macro  u_merge.empty[4]$_DFFE_PP_
==========  ==================================  ==========================

==========  ======================================  ======================================
Hold, FF    Start point                             End point
==========  ======================================  ======================================
6.6 ps      u_decoder.config_data[29]$_DFF_P_       g_lane[2].u_lane.u_program.u_macro
8.5 ps      u_reader.tag[22]$_DFF_P_                u_sequencer.tag[22]$_DFF_P_
9.0 ps      u_capture.g_lane[0].early[221]$_DFF_P_  u_capture.g_lane[2].early[158]$_DFF_P_
9.0 ps      u_capture.g_lane[0].early[37]$_DFF_P_   u_capture.g_lane[0].early[35]$_DFF_P_
9.0 ps      u_capture.g_lane[3].early[237]$_DFF_P_  u_capture.g_lane[3].stored[237]$_DFF_P_
==========  ======================================  ======================================

The setup paths are those of release 1.3, from the program copies through the
lanes' walk into the merge's ``empty`` bits, now behind a gate. The worst hold
path runs from the decoder's configuration word, now gated, into a program
copy's write data, whose 50 ps hold the repair after routing covers.

Flow and sign-off
-----------------

``make timing-gap`` in the release checkout:

==========================================  ================  ===============
Timing                                      Setup, SS         Hold, FF
==========================================  ================  ===============
flow, its own parasitics                    +24.5 ps          +8.1 ps
flow's timer, the sign-off's parasitics     +30.7 ps          +6.6 ps
the same, a gate's inputs one at a time     +32.7 ps          +6.6 ps
sign-off                                    +32.8 ps          +6.6 ps
==========================================  ================  ===============

The flow reads setup 8.3 ps below the sign-off: 6.2 ps from its own
extraction and 2.0 ps from its timing of inputs that share a net. Hold differs
by 1.5 ps, from the extraction alone (run record "Clock gating", Flow and
sign-off timing).

Hand-off
--------

In the same checkout ``make handoff`` wrote every view in 9 minutes, with the
chain file from the final netlist (1,409 or 1,410 flip-flops a chain), and
``make checks-abstract`` passed: 500 signal pins, each on its planned edge and
layer, and obstructions on M2 to M7.

``make handoff-check`` **failed** on one of its 36 comparisons. The views came
within 0.43 ps of the sign-off's port slack either way in all but one: the
slow view's hold of ``res_ready`` is 168.63 ps, 3.27 ps below the sign-off's
171.90 ps, against the limit of 2 ps either way.

The check takes the sign-off's slack of a port group from the sign-off's own
path list, which gives each end point its worst path only. The slow view's
worst ``res_ready`` hold path ends at the formatter's ``out_valid``, whose
worst hold path in that list starts at its own output (139.6 ps), so the list
shows ``res_ready`` only at ``skid_valid`` (171.90 ps). The flow's timer on the
sign-off's parasitics, with inputs timed one at a time and no input
allowance, gives ``res_ready`` to ``out_valid`` +171.34 ps against its own
reference register (early arrival 227.83 ps), which is +168.29 ps against the
sign-off's reference register (224.78 ps), within 0.34 ps of the view. The
view is therefore taken as right and the check's sign-off side as short of
that path. The check was not changed and the limit was not widened, so the
read-back stays failed in this release. In release 1.3 ``out_valid``'s worst
hold path came from ``res_ready`` itself.

Release run
-----------

``signoff run signoff/rxe_engine.toml --release`` in the same checkout, on the
same layout, took 31 minutes and gave SIGNOFF FAIL with 28 checks passed, the
lock and ``record`` among them. Only the goals failed, on the item that
``tb/pending`` lists, since a release run admits no open item.

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail bench_step_cost_ratio_backref: 1.211 (at most 1.05) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL rxe_engine (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

CI
--

A dry run of ``.ci/run`` in a fresh clone of d247db2 with an empty home folder
passed its six steps (the model self-test, the function checks, the lockstep
check, the flow through global placement with its checks and the equivalence
proof, the early sign-off and the floorplan check) in 535 s, while the
release's sign-off ran beside it.

Open
----

- ``step_cost_ratio_backref`` 1.2110 against 1.05 stands in ``tb/pending``.
- ``make handoff-check`` failed on the slow view's ``res_ready`` hold, 3.27 ps
  below the sign-off's listed worst path for that port, which leaves out the
  view's path (above). The views were not changed.
- The ``clk_core`` skew at SS is 46.4 ps, within the clock check's 80 ps and
  over the Timing chapter's target of 30 ps.
- Three targeted list-limit mutants survive, argued in the run record
  "List-limit ECO": one leaves every result unchanged, two change a status
  only where the interface allows either.
- The capture-vector timeout was not provoked in the bench.
- The SRAM macros have typical views only, the drop assumes 16 um bump pads,
  the views cover functional mode only, and no chip router has been run
  against the abstract, as for release 1.3.
