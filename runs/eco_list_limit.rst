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

Targeted mutants on the main tree
---------------------------------

The ten targeted mutants of the list-limit lines now run on the main tree's
RTL, with no patch step (``make list-limit-mutants``, which runs
``scripts/list_limit_mutants.sh``). For each mutant the script copies
``rtl/``, ``tb/``, ``sim/``, ``model/``, ``constraints/``, ``signoff/``,
``design.json`` and ``tests/cases/`` into
``build/list_limit_mutants/NAME``, changes the one line, and runs
``signoff run signoff/rxe_engine.toml --only bench -j 4`` in that folder. It
runs two mutants at a time. A copy with no mutant runs as well and must pass.
The verdict comes from the report's bench items. A mutant is caught when a run
ends with BENCH FAIL, and it survives when every run passes. Anything else
counts as an error and makes the script fail: a missing report, a bench that
does not build, a run that timed out or crashed, or a line that was not found.
That error path was tried with a mutant that does not compile and with a line
that does not exist. The whole set takes about 2.5 minutes.

The table was run on a clean export of commit 922b48a, whose ``rtl/`` is the
same as that of 6765fa0, plus the new vector file and the bench change below.
A run on the working tree gave the same verdicts.

=========================  ==========================================  ========  =================================================
Mutant                     Change                                      Verdict   First failure
=========================  ==========================================  ========  =================================================
``early_never``            a replay cause never waits                  caught    ``list_limit.vec`` tag 000027: 02, expected 07
``close_over_never``       no list is kept as closed past the limit    caught    ``list_limit.vec`` tag 00001b: 02, expected 07
``no_list_over``           ``list_over`` left out of the status        caught    ``list_limit.vec`` tag 000029: 02, expected 07
``pending_never``          a waiting window never ends                 caught    ``list_limit.vec`` tag 000019: 07, expected 02
``tag_inverted``           the step compare inverted                   caught    ``list_limit.vec`` tag 000027: 02, expected 07
``no_closed_test``         a cause waits even when its list is closed  survived  ---
``pending_kept``           the wait is not cleared with a new window   caught    ``list_limit.vec`` tag 00000c: 00, expected 01
``replay_stuck0``          no replay cause is seen                     caught    ``list_limit.vec`` tag 000009, ``backref.vec``
                                                                                 tag 000002, ``list_limit_held.vec`` tag 00000d
``replay_tag_chunk``       the cause's step always from the lanes      survived  ---
``early_not_close_over``   ``close_over`` left out of the wait         survived  ---
=========================  ==========================================  ========  =================================================

Seven of ten are caught, the same as on the ECO's patched copy. Every catch
comes from the earlier vector files. The new file catches none of the ten.

The new window file
~~~~~~~~~~~~~~~~~~~

The ``replay_tag_chunk`` mutant acts only in a cycle of the merge's walk that
meets a second empty backreference (``walk_step && walk_unverified``) while
the lanes' slot (``chunk_step_tag``) is of another step than the walked chunk
(``ep_step_tag``). In the earlier vectors the walking thread was never in a
step's last chunk, so EX always held a later slot of the same step, and the
condition was never met.

``tests/cases/list_limit_last.vec`` (builder ``list_limit_last`` in
``model/vectors.py``, image ``last_walk_image``) is the lag image of
``list_limit.vec`` with the empty watcher moved to the end of the list. Rule 0
holds 127 threads from the fifth byte on. The watcher's two threads are the
last of every full list, in its last word, so the second empty backreference
is met in the chunk that closes the step, and EX holds the next step's first
slot while the merge walks it. ``L`` or ``M`` adds two threads, and ``M`` or
``N`` meets the second empty backreference, so ``M`` meets both limits in one
step. The file has eleven windows:

======  =================================  ==========================
Tag     Window                             Expected
======  =================================  ==========================
000001  ``N`` at 7                         02
000002  ``N`` at 8                         02
000003  12 bytes, no trigger               00
000004  ``N`` on the last byte (8)         02
000005  ``M`` at 7, both in one step       02 or 07 (E line)
000006  ``M`` at 8, both in one step       02 or 07 (E line)
000007  12 bytes, no trigger               00
000008  ``L`` at 7, ``N`` at 8             07
000009  ``L`` at 8, ``N`` at 9             07
00000a  ``N`` at 7, ``L`` at 8             02
00000b  ``N`` at 8, ``L`` at 9             02
======  =================================  ==========================

The bench already has twelve runs, the most the sign-off allows. So no run was
added: the directed run now names its files, ``+test=directed
+vec=tests/cases/directed.vec,tests/cases/list_limit.vec,tests/cases/list_limit_last.vec``.
The sign-off now calls this run ``test=directed,vec=list_limit_last.vec``. The
bench passes its 16 of 16 items in 14.4 s of simulation over the twelve runs,
and ``signoff lock`` passes. The model tests in ``tests/test_list_limit.py``
check three things: the watcher's threads are the last two of every full list,
the file's statuses and either marks, and that the E lines are the ``M``
windows.

Monitors
~~~~~~~~

The monitors are ``$display`` lines added to a simulation copy of the merge
and the sequencer (``build/list_limit_mutants/tools/monitor.py``). Each one
flags the cycles where its mutant would act:

- ``replay_tag_chunk`` condition, in the merge: ``walk_step &&
  walk_unverified && ep_step_tag != chunk_step_tag``.
- ``replay_tag_chunk`` effect, in the sequencer: the cycle after, where the
  mutant's ``replay_tag`` would change ``replay_early``.
- ``no_closed_test``: ``replay_early``'s other terms hold and
  ``list_read_closed`` is high.
- ``early_not_close_over``: ``replay_early``'s other terms hold and
  ``close_over`` is high.

Counts over the twelve runs:

================================  =================  ==============================================
Monitor                           Before (922b48a)   With ``list_limit_last.vec``
================================  =================  ==============================================
``replay_tag_chunk`` condition    0                  7 (``list_limit_last.vec`` tags 000001, 000002,
                                                     000004, 000005, 000006, 00000a, 00000b)
``replay_tag_chunk`` effect       0                  7, each with ``replay_early`` 0 and 1 under
                                                     the mutant
``no_closed_test``                13                 13 (11 in ``list_limit.vec``, 2 in
                                                     ``list_limit_held.vec``)
``early_not_close_over``          0                  0
================================  =================  ==============================================

In all seven ``replay_tag_chunk`` cycles, EX held the next step's first slot,
never an empty slot. The sequencer's reader was at that next step, and the
walked step's own list was still open.

The bench prints how it resolved the E lines ("either results"). For the
directed run (``list_limit.vec`` and ``list_limit_last.vec``) and the
backpressure run (``list_limit_held.vec``):

=========================  ==================  ==================
Design                     Directed, 02 / 07   Backpressure, 02 / 07
=========================  ==================  ==================
no mutant                  7 / 0               1 / 0
``replay_tag_chunk``       5 / 2               1 / 0
``no_closed_test``         2 / 5               0 / 1
``early_not_close_over``   7 / 0               1 / 0
=========================  ==================  ==================

The survivors
~~~~~~~~~~~~~

``replay_tag_chunk`` survives with its condition reached and every result
right. This is a listed weakness: the mutant acts only where the interface
allows both statuses. In every cycle where it acts, the mutant gives the cause
the next step's tag. The sequencer then takes the cause as early and waits for
the walked step's own list to close, where the design would end the window at
once.

- In the five windows that have only ``N`` (000001, 000002, 000004, 00000a,
  00000b), that list closes below the limit, and the window ends 8'h02 as
  before.
- In the two ``M`` windows (000005, 000006), the list's 129th thread comes
  after the walk. The design gives 8'h02 and the mutant gives 8'h07. Both
  causes are of the same step, and the E lines accept either status.

The other direction was not reached in the bench. In that direction EX is
empty while the reader is still at the walked step j, with j odd, and the
mutant would end the window where the design waits for list j-1 to close. By
reasoning (not a formal proof), this cannot change a status:

- A different status needs list j-1 to pass the limit after the walk.
- When step j's first chunk enters the merge, the close of list j-1 is already
  in the 16-entry queue. So at most 15 of that list's survivors are not yet
  taken, and the list holds at least 114 threads, at least 28 words.
- An empty EX means that the reader waits for a word of list j-1 that is not
  yet written, so the walked chunk is word 27 or later. Step j needs at least
  27 cycles in EX to reach it.
- In that time the DP takes the queued survivors: up to four a cycle, with the
  list writer draining a word every cycle. So list j-1 has closed, or met its
  limit, before the walk.

If list j-1 is still open with no later limit, both designs end the window as
8'h02.

``no_closed_test`` survives with its condition reached 13 times and every
result right. This is a listed weakness for the same reason. With the reader's
list already closed, a cause of the reader's step can only wait for the list
being written, which is the same step's next list. The only limit that can
come during the wait is that step's own list limit. In the six fires in E
windows (``list_limit.vec`` tags 00000d, 00000f, 000010, 000011, 000014 and
``list_limit_held.vec`` tag 000006), the mutant gives 8'h07 where the design
gives 8'h02. In the seven fires in 8'h02 windows, that list closes below the
limit, and the status stays 8'h02.

``early_not_close_over`` never fires, in the earlier vectors or the new ones.
By reasoning, it leaves every result unchanged:

- ``close_over`` is high only in the cycle after a list closes past the limit.
- In that cycle the reader is at the next step, reading that list, whose
  closed flag is set on the same edge. So ``list_read_closed`` already holds
  ``replay_early`` low.
- The one exception is a step killed by a match, which ends without reading
  its list. There the mutant can make a cause wait. But ``list_limit_seen`` is
  set by ``close_over`` in that same cycle, apart from ``replay_early``, so
  the window still ends as 8'h07 with every slot 16'hFFFF, only at a later
  list close.

This is reasoning, not a formal proof. The earlier record's word "equivalent"
holds for the results, not for the cycle in which the window ends.

What is left
~~~~~~~~~~~~

- No formal proof was run. The direction of ``replay_tag_chunk`` that the bench
  does not reach, and the killed-step case of ``early_not_close_over``, rest
  on the reasoning above.
- The new file catches none of the ten mutants. It reaches the condition of
  ``replay_tag_chunk`` and shows that mutant's 8'h07 in the E lines, which a
  bench that accepts either status cannot fail.
