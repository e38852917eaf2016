List-limit ECO
==============

Release 1.3 gives a window that meets the list limit the status *list limit*
(8'h07) in place of *unverified* (8'h02), as the interface manual now states
(Pohutukawa-RXE interface, Results). Release 1.2's layout was frozen, so the
change went in as a functional ECO on its routed database (run e01). The RTL,
model, testbench and vector changes stand as patches in ``eco/list_limit/``,
and the main tree's ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` are
those of release 1.2, so ``signoff lock`` passes and ``make final`` still
rebuilds release 1.2 unchanged.

The patch
---------

The merge's ``unverified`` path, the tightest path of the block, is left as it
was. Two registers in the merge hold the replay unit's causes of the cycle and
their step, and four in the sequencer tell the list limit from them:
``list_limit_seen`` names the status, ``close_over`` keeps a list that closed
past the limit, and ``replay_pending`` and ``pending_close`` hold a replay
cause of a step whose list is still being written until that list closes. The
last three came from the bench. The first ECO paired the causes by cycle, and
a list that closed past the limit in the cycle that the next step's history
limit came gave 8'h02 (Design review, finding E2). The ECO's own document
(List-limit ECO, in ``eco/list_limit/``) gives the registers and the plan.

The cone
--------

``scripts/eco_cone.py`` compared release 1.2's final netlist with the
resynthesized patched RTL on 65,536 random patterns. Sixteen end points
changed or are new: the six new registers, the window end's registers in the
sequencer (``flush``, ``state`` and ``run_done``), and the status bits 0 and 2
of the formatter's ``pending_status``, ``skid_data`` and ``res_data``. The first ECO missed ``res_data[24]`` and ``res_data[26]``,
which the random patterns reach only through a rare handshake state; the
sign-off's equivalence check found them, and they stand in
``eco/list_limit/changed.txt``. The patch copies 80 gates (34 in the
formatter, 30 in the sequencer, 7 in the merge and 9 at the top level). Of
these, 70 are copies of the new netlist's gates, one is a copy of the merge's
``unverified`` driver with one input changed (so ``replay_limit`` takes the
same late input as ``unverified``, one gate deep), and the rest are
inverters and a select. The sweep removed 24 gates of the old status and
flush logic.

Placement, clock and scan
-------------------------

The new cells were placed at their drivers and loads and legalized with every
start cell locked. The legalizer moved 27 of them more than 12 rows, the
furthest (``u_sequencer.eco_40``) by 23.3 um, since the sequencer's area is
full. A new load farther than 10 um from the driver of a start net is fed by a
buffer beside that driver: 43 such buffers. Before these, the new loads on
``u_sequencer.match_valid``'s output and on the merge's late nets cost start
paths up to 50 ps. The six flip-flops joined the clock leaves and chain places
of their nearest ``clk_core`` scan flip-flops:

==================================  ========================  ==========================================
Flip-flop                           Leaf                      Ahead of, in its chain
==================================  ========================  ==========================================
``u_merge.replay_limit``            ``clknet_leaf_157``       ``u_merge.unverified`` (1.1 um)
``u_merge.replay_tag``              ``clknet_leaf_245``       ``g_lane[3].u_lane.pc[4]`` (0.6 um)
``u_sequencer.close_over``          ``clknet_leaf_140``       ``u_merge.cam_count[5]`` (1.2 um)
``u_sequencer.list_limit_seen``     ``clknet_leaf_117``       ``u_sequencer.step_kind[0]`` (5.1 um)
``u_sequencer.pending_close``       ``clknet_leaf_100``       ``u_list.queue_data[1][27]`` (4.5 um)
``u_sequencer.replay_pending``      ``clknet_leaf_121``       ``u_sequencer.ex_slot[2]`` (1.5 um)
==================================  ========================  ==========================================

The chains are 1,408, 1,410, 1,412, 1,409, 1,408, 1,408, 1,408 and 1,409
long, within 0.3% of each other, and the scan check shifted a pattern
through each of them in the ECO netlist.

Route and repair
----------------

The ECO stage routed 230 nets again: the new nets, the start nets that gained
or lost a pin, the six clock leaves, the scan links and the scan enable's
nets. The detailed route ended with no violation. The layout tool then read
-123.4 ps of setup at the slow corner. One repair round on the patch alone,
with every start cell dont_touch, brought it to +13.5 ps and a second to
+14.1 ps, which the sign-off reads as +31.6 ps. The sign-off counts 467 nets rerouted,
since the router also moved wires of neighbouring nets. The whole ECO, from
synthesis to GDS, takes about two minutes.

Sign-off (run e01)
------------------

``signoff run signoff/rxe_engine_eco.toml`` on the layout of run e01 passed
every check but two: ``size`` (80,149 cells against 80,000, since raised to
81,000 for the resynthesized netlist, see the configuration) and ``record``
(no row yet for the configuration, which a release run writes). The goals
were open on the two items listed for release 1.2.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 536 s
   PASS  equiv        6 of 6 items passed, 615 s
   PASS  slack        36 of 36 items passed, 989 s
   PASS  gatesim      24 of 24 items passed, 1564 s
   PASS  mutants      2 of 2 items passed, 2145 s
   PASS  rtl          7 of 7 items passed, 2238 s
   OPEN  goals        9 of 11 items passed, 0 s
           fail bench_step_cost_ratio_backref: 1.211 (at most 1.05) [open: ...]
           fail block_power_mw: 9.4526 (at most 9.3) [open: ...]

===============================  ==================  ==================
Figure                           Release 1.2         Run e01
===============================  ==================  ==================
cells added, removed, moved      ---                 129, 24, 0
nets rerouted                    ---                 467
setup, SS / TT / FF              +31.5 / 261.9 /     +31.6 / 263.3 /
                                 385.3 ps            385.3 ps
hold, FF                         +6.2 ps             +6.2 ps
``clk_core`` at SS               274.5 / 30.7 ps     274.4 / 30.7 ps
hold buffers                     441                 441
cell area                        12,643.6 um2        12,654.6 um2
block power without macros       9.442 mW            9.453 mW
drop, VDD / VSS                  1.56 / 1.57%        1.56 / 1.57%
coverage, lines / branches       98.4 / 96.2%        98.4 / 96.3%
mutants, all / control           96.7 / 100%         96.7 / 100%
===============================  ==================  ==================

The release 1.2 figures are those of its clean-checkout sign-off (release
record 1.2). The five worst setup paths at SS and hold paths at FF in
function mode, from the sign-off's reports (``scripts/worst_paths.py``):

Release 1.2, setup at SS:

==========  ==================================  ==========================
Slack (ps)  Start point                         End point
==========  ==================================  ==========================
31.5        g_lane[3].u_lane.u_program.u_macro  u_merge.empty[7]$_DFFE_PP_
32.4        g_lane[3].u_lane.u_program.u_macro  u_merge.empty[6]$_DFFE_PP_
33.6        g_lane[1].u_lane.u_program.u_macro  u_merge.empty[2]$_DFFE_PP_
33.6        g_lane[1].u_lane.u_program.u_macro  u_merge.empty[3]$_DFFE_PP_
33.7        u_capture.g_bank[3].u_bank.u_macro  u_merge.unverified$_DFF_P_
==========  ==================================  ==========================

Run e01, setup at SS:

==========  ==================================  =================================
Slack (ps)  Start point                         End point
==========  ==================================  =================================
31.6        g_lane[3].u_lane.u_program.u_macro  u_merge.empty[7]$_DFFE_PP_
31.9        g_lane[3].u_lane.u_program.u_macro  u_merge.empty[6]$_DFFE_PP_
31.9        u_capture.g_bank[3].u_bank.u_macro  u_merge.unverified$_DFF_P_
32.8        g_lane[3].u_lane.u_program.u_macro  u_sequencer.ex_slot[21]$_DFFE_PP_
33.1        g_lane[1].u_lane.u_program.u_macro  u_merge.empty[2]$_DFFE_PP_
==========  ==================================  =================================

Hold at FF, the same five paths in both:

==========  ======================================  ======================================
Slack (ps)  Start point                             End point
==========  ======================================  ======================================
6.2         u_decoder.config_data[50]$_DFFE_PP_     g_lane[0].u_lane.u_program.u_macro
6.3         u_decoder.config_data[54]$_DFFE_PP_     g_lane[0].u_lane.u_program.u_macro
6.5         u_capture.g_lane[2].early[122]$_DFF_P_  u_capture.g_lane[1].early[122]$_DFF_P_
7.1         u_decoder.config_data[44]$_DFFE_PP_     g_lane[0].u_lane.u_program.u_macro
7.4         g_lane[1].u_lane.ptr[1]$_DFFE_PP_       u_capture.g_bank[3].u_bank.u_macro
==========  ======================================  ======================================

The own checks passed on the ECO layout: hold buffers (441), SLVT share (0%),
the clock tree (``clk_core`` 274.4 ps and 30.7 ps at SS), the GDS layers,
four-state simulation of the patched RTL and of the ECO netlist, the scan
chains, and the floorplan (49.5%).

Targeted mutants
----------------

The sign-off's mutants check drew one mutant in the new lines
(``list_limit_seen``'s clear), which the bench caught. Ten more mutants of the
new lines were run with the bench (``make eco-mutants``), first with the
vectors of the release commit and then with tags 000027 to 000029 of
``list_limit.vec``, which slow the merge so that a replay cause of the next
step comes before the list limit (Verification, List-limit ECO).

=========================  ==========================================  ==============  ==============
Mutant                     Change                                      Release 1.3     With 27 to 29
=========================  ==========================================  ==============  ==============
``early_never``            a replay cause never waits                  survived        caught
``close_over_never``       no list is kept as closed past the limit    caught          caught
``no_list_over``           ``list_over`` left out of the status        survived        caught
``pending_never``          a waiting window never ends                 caught          caught
``tag_inverted``           the step compare inverted                   survived        caught
``no_closed_test``         a cause waits even when its list is closed  survived        survived
``pending_kept``           the wait is not cleared with a new window   caught          caught
``replay_stuck0``          no replay cause is seen                     caught          caught
``replay_tag_chunk``       the cause's step always from the lanes      survived        survived
``early_not_close_over``   ``close_over`` left out of the wait         survived        survived
=========================  ==========================================  ==============  ==============

Three survive, argued from the RTL with monitors in a simulation copy that
flag each cycle where the mutant would act. ``early_not_close_over`` is
equivalent: ``close_over`` is high only in the cycle after a list closes,
when that list's closed flag already holds ``replay_early`` low (the monitor
never fired). ``no_closed_test`` and ``replay_tag_chunk`` can wait only for
the list that the cause's own step is writing, so the only limit that can
come during the wait is the same step's, where the interface allows either
status (the first fired 13 times in the bench, with every result right; the
second never fired).

What failed or went unchecked
-----------------------------

- The first ECO layout failed the equivalence check on two result bits that
  the random patterns did not tell apart, and the bench then found the
  pairing fault above. Both were answered before run e01.
- The ECO's ``cell_area_um2`` rose by 11.0 um2 and its block power by
  0.011 mW. The power goal stays open, as for release 1.2.
- The random patterns are only evidence. The equivalence check of the
  sign-off is the proof, and it runs at the end, so a missed end point costs
  one more ECO round.
- The repair round could size and buffer only the patch. A start path that
  missed would have needed a start cell resized, which the ``[frozen]``
  placement allows but the stage does not try.
- The capture-vector timeout was not provoked in the bench, as for release
  1.2, so its status next to the list limit was not simulated.
