Release 1.6
===========

Release 1.6 mends six faults of release 1.5's RTL (7af9077), found after
that release, and one more that the sign-off's RTL check found on the way.
The RTL is commit 9928b01, the flow's changes are 4c0daea, and the outline
sized again for the larger netlist is 0777765. Its clean checkout's sign-off
gave SIGNOFF FAIL: the listed cell ceiling, die area and cell area, and the
block's power of 8.552 mW over the project's guard of 8.5 mW, which was not
listed (run r16j below). Ports, widths, ordering, results, clocks and
budgets are those of release 1.5. The core grows from 272.754 x 170.640 um to
278.100 x 173.880 um, and the macros and pins keep their columns, edges and
layers.

RTL
---

=====  ==========================================  ===========================================
Item   Fault of release 1.5                        Mend
=====  ==========================================  ===========================================
1      After a short step (one list word, slow     The thread list hides a half from LR
       payload bytes), the next step read the      (``read_available``, ``read_closed``) while
       half that its clear had not yet reached,    a clear of that half is pending.
       and took the list two steps old as its own
2      A step that a ``MATCH`` ended let the next  The thread list keeps a building flag a
       step clear and rebuild the half that was    half, set by its clear and reset by its
       still receiving the end of the list before  close marker, and registers it as
       (the later match lost, slots of two         ``half_busy``; the sequencer holds a byte
       matches mixed)                              step's start while the half it will build
                                                   is busy.
3      With all 255 capture vectors held and a     ``alloc_wait``, which runs the capture
       copy next that the dedup drops, the window  unit's 256-cycle time-out, is raised for
       hung                                        every candidate that EP's cut holds for
                                                   want of a bank.
4      An entry at the ``BACKREF`` already passed  The walker skips such an entry on its
       was kept when its own saves made the group  target alone.
       non-empty
5      Lists whose threads have two to five        EP's cut and take test count against the
       successors took up to 2.37 times their      survivor queue only the positions that are
       cost                                        not premarked, and the close marker only on
                                                   the chunk that carries it. The survivor
                                                   queue holds 24 entries, each of DP's five
                                                   head positions reads through a slot
                                                   register of its own and each slot ORs the
                                                   survivor it selects. DP takes a close
                                                   marker right behind four survivors as a
                                                   fifth entry, EP's room counts the entries
                                                   that DP takes in the same cycle, and a
                                                   chunk's positions are premarked against the
                                                   addresses that the chunk in EP needs,
                                                   restart positions left out.
6      ``run`` used before its declaration in the  Declared ahead of its first use;
       ordered merge                               ``make lint-rtl`` reads the RTL with a
                                                   strict front end in CI.
7      (new in item 5's queue) DP's reads of the   The reads go through a copy of the queue
       queue of 24 entries by five-bit head        padded to 32 slots with zeros.
       registers were undefined for codes 24 to
       31, which no reachable state holds
=====  ==========================================  ===========================================

The capture unit clears a half's reference bitmap when EP starts the next
list there, in the merge's own order after every mark of the list before;
with the hold of item 2 no thread of that list is read by then, so that clear
was left as it was. The specification (Engine core) and the interface
(Results, Backreferences, Resets) state the mended behaviour.

Item 7 showed in the sign-off's RTL check of run r16f (the layout of item 5's
RTL without it): 1,685 registers' next states differed from the RTL, among
them EP's ``ep_emit`` bits, and 800 registers had no partner, where release
1.5's layout had passed. The same check on the floorplan's netlist of that RTL
failed alike, so the layout was not the cause. The check reads the RTL
through an optimisation that may give an X any value, and its random runs
start from states that the design never reaches, such as a head register at
24; DP's read there gave the RTL's X a constant that the netlist did not
share, and the runs parted from there. With the padded copy the check passed
on the floorplan's netlist (7 of 7 items, 1,950 of 37,395 compare points on
its random cycles), before run r16g. The equivalence tool had proved the
stitched netlist of r16f equal to the RTL with registers free, against
synthesis's own reading of the RTL, and the bench's 24 gate-level runs passed
on r16f's final netlist.

The packed-word queue between the merge and the list's writer held at most
two words in every run that a monitor outside the tree watched: the bench's
twelve runs, ``short_step`` and ``killed_step`` at six seeds, and 604 runs of
drawn random files, 628 in all on the RTL of items 1 to 4, with no word of a
half still queued at that half's clear and no mismatch against the model.
That monitor was not run again on the RTL of item 5's queue. The hold of item
2 relies on that bound (the sequencer sees ``half_busy`` a cycle late), and
the logic does not enforce it: the queue's room test admits a word while it
holds two or fewer. The same monitor saw lists of more than 32 words, in
windows that meet the list limit, wrap the word count; every such run passed.

Tests
-----

Each item of 1 to 5 has a vector file in ``tests/cases/`` that fails on the
RTL of 7af9077 and passes on this release's (Verification, Step ends, full
banks and fan-out):

==================  ========  ============================================  ==========================
File                Run       On the RTL of 7af9077                         On release 1.6
==================  ========  ============================================  ==========================
``short_step``      directed  18 of 61 results differ                       pass
``killed_step``     directed  21 of 155 results differ                      pass
``full_banks``      banks     watchdog after 37,000 silent cycles           pass (127-byte windows
                                                                            *unverified* after the
                                                                            time-out)
``passed_backref``  directed  8 of 36 results differ                        pass
``fanout_timed``    fanout    fanout ratio 1.9760, 78,062 cycles            fanout ratio 1.0425,
                                                                            41,186 cycles
==================  ========  ============================================  ==========================

The bench has the ``fanout`` run of ``fanout_timed.vec`` alone, and
``errors.vec`` moved into the ``directed`` run. Item 7 changes no result in a
reachable state; no test of the bench reaches it, and the sign-off's RTL check
is its test.

Layout runs
-----------

Each run is the full flow at eight threads from the RTL named. Runs r16a to
r16i are in release 1.5's outline (core 272.754 x 170.640 um), run r16j in
the outline sized again for the mended RTL (core 278.100 x 173.880 um).
Setup is the flow's own figure at SS.

=====  ========================================  ==========  ==========  =============  ====================
Run    RTL and change                            Global      Routed      Eco stage      End
                                                 route
=====  ========================================  ==========  ==========  =============  ====================
r16a   items 1-6 with item 5's first mend;       +22.4 ps    -52.9 ps    -37.2, then    stopped at the
       release 1.5's flow                                                -201.0 ps      leakage stage's guard
r16b   the same RTL; every repair buffers nets   -70.9 ps    -48.9 ps    +21.4, then    +24.5 ps setup,
       longer than 100 um                                                +25.3 ps       +8.1 ps hold
r16c   r16b's flow, trial survivor queue of      -161.2 ps   -94.9 ps    -36.2, then    stopped by hand
       32 entries (not adopted)                                          -46.4 ps
r16d   r16b's RTL; the repair after hold         +8.7 ps     -48.9 ps    -31.1, then    stopped at the
       buffering without length buffers                                  +21.4 ps       leakage stage's guard
r16e   item 5's queue of 24 entries; r16b's      +12.9 ps    +19.7 ps    +21.3, then    +15.6 ps setup
       flow                                                              +16.1 ps
r16f   item 5's queue; the flow of r16d          +17.8 ps    -43.5 ps    -4.2, then     +23.0 ps setup,
                                                                         +23.5 ps       +8.2 ps hold
r16g   item 7 added; the flow of r16f            +16.0 ps    +28.3 ps    +23.6, then    +24.5 ps setup,
                                                                         +26.5 ps       +8.4 ps hold
r16h   r16g; eco rounds repair hold to 10 ps     +16.0 ps    +28.3 ps    +23.2, then    +24.5 ps setup,
                                                                         +26.1 ps       +10.0 ps hold
r16i   r16g; eco rounds repair hold to 12 ps,    +16.0 ps    +28.3 ps    +23.4, then    +24.5 ps setup,
       swaps' hold spread (4c0daea)                                      +26.2 ps       +12.0 ps hold
r16j   r16i in the new outline (0777765)         +15.2 ps    +21.0 ps    +24.1, then    +23.7 ps setup,
                                                                         +24.2 ps       +12.0 ps hold
r16k   trial premark against EP's needs at the   -1.6 ps     +14.6 ps    +19.7, then    +18.1 ps setup,
       same lane index, outline sized for it                             +18.6 ps       +12.0 ps hold
       (not adopted)
r16l   r16j with the ports' nets out of the      -13.7 ps    -1.8 ps     -0.6, then     stopped at the
       timing-driven placement and the port                              +3.7 ps        leakage stage (a port
       buffers untouchable (not adopted)                                                buffer untouchable)
=====  ========================================  ==========  ==========  =============  ====================

Run r16a missed setup after routing at the merge's ``empty[4]``, through a
capture bank's read data: ``rd_out[218]`` of bank 2 drove a net of 175 um and
47.6 fF to EP and the formatter, whose extracted wire delay was 190 ps
against 53 ps in the global routes' estimate. The first eco round took the
slack to -37.2 ps, the second to -201.0 ps with an inverter placed on that
wire, and the leakage stage stopped on its guard. Every repair in the flow
(placement, clock tree, global route and eco) now buffers nets longer than
100 um (``flow/settings.tcl``), and run r16b closed at +24.5 ps.

Run r16b's own clean-checkout sign-off (below) read the block's power 0.34 mW
over release 1.5's. Release 1.5 was built again from its commit (run r15n's
flow, 58.076 mW, as released), and the two final netlists were compared cell
by cell: the synthesized logic of the mended RTL costs nothing measurable;
the repair's rebuffering added 4,127 cells and 0.208 mW, the length buffers
1,003 cells and 0.051 mW, and the rest is spread over remapped logic
(0.042 mW), the clock tree (0.024 mW) and the registers (0.027 mW). The
repair that follows hold buffering had inserted its length buffers on 261
nets after the clock tree and on 209 after the global routes, where no timing
repair follows it, and at the global route its figure fell from -30.4 ps to
-70.9 ps. Without that length buffering the same netlist ended the
global route at +8.7 ps (run r16d), and the fan-out RTL at +17.8 ps (r16f).

Runs r16a, r16b, r16d and r16f lost 50 to 60 ps from the global route's
repair to the routed layout, on the capture banks' read data: in r16b, bank 2's ``rd_out[81]`` at x = 57 um
drives five loads at x = 223 to 225 um over 186 um of wire (M6 81, M4 55, M7
20, M5 16 and M3 11 um), estimated at 116 ps and extracted at 223 ps at its
AO332 load, and the global route's repair removes about 3,900 of placement's
length buffers where its estimate says that they don't help. The eco rounds
recover it; the cause in the estimate is open. Run r16g went the other way,
from +16.0 ps at the global route to +28.3 ps routed.

In run r16g the sign-off read +4.9 ps of hold at FF, under the release guard
of 5 ps, at bank 1's ``wd_in[60]`` from the capture unit's ``stored[60]`` of
lane 3, where the flow's timer read +8.4 ps at its worst. The eco rounds then
repaired hold to 10 ps (run r16h), but the sign-off read the same
+4.9 ps: the flow's timer gave that path +10.4 ps, 5.5 ps more, with each
cell and wire of the launch path 3 to 5% slower than on the sign-off's own
extraction at FF, so the repair did not reach it. Reading the flow's
parasitics once for each corner left the figure as it was. The eco rounds
now repair to 12 ps, which covers that gap with 1.5 ps to spare.
In the first clean checkout of that commit the threshold voltage swaps took
hold from 12.1 to 12.0 ps and the stage stopped at its hold guard of 12 ps,
so the guard now allows hold the same 0.5 ps spread as setup. Run
r16i is that flow, as a clean checkout built it: the eco rounds gave +23.4
and +26.2 ps setup and +12.1 ps hold, and the swaps moved 49,727 cells to the
regular threshold voltage (leakage at SS from 2.186 to 1.776 mW).

The CI run of run r16i's commit failed at the floorplan check, the only one
of its six steps to fail:

.. code-block:: text

   FAIL  utilization  50.1% (cells, taps and macros over the core), starting 48.0%
           50.1% of the core, wanted 47.0 to 49.0%

Release 1.5's outline had been sized for a netlist about 4,900 cells
smaller, and the mended RTL placed 2.1 points over the specification's
starting utilization of 48%. The outline was sized again from the netlist
(Floorplan, Outline), to a core of 278.100 x 173.880 um with the channel
widened from 135.17 to 140.52 um, and run r16j is the flow of run r16i in it.
It placed at 48.1% and routed at 52.8%. The global route's repair took setup
from -27.6 to +15.2 ps, the routed layout read +21.0 ps and 1.8 ps of hold at
FF, the eco rounds gave +24.1 and +24.2 ps with hold at 12.0 ps, and the swaps
moved 52,504 cells (leakage at SS from 2.231 to 1.791 mW), ending at +23.7 ps.

Run r16k took the cheapest form of item 5 that a study of its cost found
(run record "Fan-out throughput", Cost of the mend): a premark that compares
each position of the loading chunk with EP's needs at the same lane index,
100,916 cells at synthesis against 103,948. In an outline sized for it (core
276.480 x 172.800 um) the global route's repair ended at -1.6 ps on EP's
write into the survivor queue, against +15.2 ps in run r16j, and the flow at
+18.1 ps. The sign-off's size and slack checks on it passed the cell ceiling
and read +22.9 ps of setup at SS and +9.6 ps of hold at FF, under the setup
goal of 25 ps, so it was not taken further.

Run r16c tried a survivor queue of 32 entries for item 5: the bench's
``fanout`` ratio came to 1.0425, but its netlist held 110,298 cells with a
synthesis estimate of -2 ps, and the routed layout missed setup by 46.4 ps
after the eco rounds, so it was stopped. The queue of 24 entries with the
other changes of item 5 (run record "Fan-out throughput") gave the same ratio
with 104,355 cells and +24 ps at synthesis.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran in a fresh clone of
0777765 with an empty build folder and the specification's locked limits
beside it. It took 2 hours 8 minutes on 15 cores, shared with other runs: the
flow about 20 minutes at eight threads, whose final DEF and netlist were byte
for byte run r16j's, and the sign-off 1 hour 44 minutes at six checks at a
time, with the own checks beside it.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 56 s
   OPEN  size         1 of 2 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 118 s
   PASS  bench        16 of 16 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  placement    4 of 4 items passed, 262 s
   PASS  crossings    5 of 5 items passed, 457 s
   PASS  lvs          7 of 7 items passed, 698 s
   PASS  equiv        6 of 6 items passed, 1302 s
   PASS  grid         7 of 7 items passed, 1602 s
   PASS  gatesim      24 of 24 items passed, 1865 s
   PASS  drc          3 of 3 items passed, 2660 s
   PASS  electrical   13 of 13 items passed, 2750 s
   PASS  parasitics   3 of 3 items passed, 2761 s
   PASS  slack        36 of 36 items passed, 2763 s
   PASS  corners      11 of 11 items passed, 2764 s
   PASS  power        4 of 4 items passed, 2910 s
   PASS  mutants      2 of 2 items passed, 2922 s
   PASS  rtl          7 of 7 items passed, 3305 s
   PASS  constrained  19 of 19 items passed, 5864 s
   PASS  exceptions   3 of 3 items passed, 5864 s
   PASS  clocks       16 of 16 items passed, 5864 s
   PASS  sdc          23 of 23 items passed, 5864 s
   PASS  macros       15 of 15 items passed, 5866 s
   PASS  ir           2 of 2 items passed, 6136 s
   PASS  routing      6 of 6 items passed, 6246 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        4 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rxe_engine (not signed off): 26 passed; failed: goals; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF FAIL. The size check's cell ceiling (102,840 cells,
buffers and ties aside, against 100,000) and the die-area and cell-area
goals (50,327 um2 against 44,000 um2, 17,443 um2 against 16,800 um2) failed
as ``tb/pending`` listed them. The block's power without macros, 8.552 mW
against the project's guard of 8.5 mW, was not listed and failed the goals
check. It now stands in ``tb/pending`` (Open). The gating rule of that checkout
failed too, because the clone predates the commit that names
``u_merge.queue_head`` and ``u_merge.list_count`` in the power chapter; run on
the same sign-off's power table and netlist with that chapter it passes
(386 banks, 15 left ungated by name, 371 gates).

============================================  ================  =====================
Figure (sign-off of 0777765)                  Guard or target   Result
============================================  ================  =====================
setup, SS (TT, FF, shift at SS)               +25 ps            +30.5 ps (+240.1,
                                                                +334.0, +659.1 ps)
hold, FF (SS, TT)                             +5 ps             +9.1 ps (+33.6,
                                                                +22.6 ps)
block power without macros, workload, SS      8.5 mW            8.552 mW, open
cell area                                     16,800 um2        17,443 um2, open
logic cells, buffers and ties aside           100,000           102,840, open
die area                                      44,000 um2        50,327 um2, open
drop, ``VDD`` / ``VSS``, SS                   2.5%              1.66% / 1.45%
bench                                         16 of 16          16 of 16
``step_cost_ratio``, ``_backref``, fanout     1.05              0.9458, 1.0109,
                                                                1.0425
coverage, lines and branches                  90%               99.0% and 97.2%
mutants, all and control                      85% and 70%       96.7% and 100%
============================================  ================  =====================

The worst setup path at SS runs from program copy 3's macro through the lanes
to the merge's ``empty[19]`` (+30.5 ps). At TT and FF the worst setup paths
run from ``res_ready`` to the formatter's result gate. The worst hold path at
FF ends at capture bank 1's write data from the capture unit's ``stored``
bits (+9.1 ps).

The own checks all passed but the gating rule of the clone (above): 605 hold
buffers (at most 2,300), four-state runs of the RTL and the netlist, eight
chains of 1,483 or 1,484 flip-flops with the shift simulation through all, no
SLVT cell (99,358 RVT and 30,521 LVT of 129,879), ``clk_core`` insertion
294.0 ps and skew 33.8 ps at SS (``clk_pb`` 140.2 and 7.4 ps), register skew
by branch class 33.2 ps (at most 50), the M5 to M7 track table, no shape above
M7 in the GDS and the floorplan's nine targets (52.8% routed from 48.1%
placed). The block's own 8.552 mW are 1.913 mW in the clock tree, 1.670 mW in
the registers and 4.969 mW in the other logic and hold buffers; leakage is
1.845 mW, 1.160 mW of it in the macros. The routed wire is 1.279 m long
against 1.153 m in release 1.5.

Hand-off
--------

``make handoff`` wrote every view in the same checkout after the sign-off:
the slow, typical and fast timing views, each in a session of its own with
one corner loaded, the abstract, the chain file, the hand-off SPEF, the final
netlist with scan and the GDS. ``make checks-abstract`` passed (500
signal pins on their planned edges and layers, obstructions on M2 to M7), and
the ``clk_core`` pin carries 2.46 fF in the slow view.

The read-back of the views against the sign-off (``make handoff-check``,
with the sign-off of this checkout as reference) **failed**: 30 of the 36
comparisons came within 0.41 ps, and the six of ``res_ready`` did not:

.. code-block:: text

   slow     res_ready   setup    66.07    70.30   -4.23
   slow     res_ready   hold    184.90   177.23    7.67
   typical  res_ready   setup   234.78   240.08   -5.30
   typical  res_ready   hold    127.02   120.63    6.39
   fast     res_ready   setup   329.09   333.95   -4.86
   fast     res_ready   hold     98.23    92.91    5.32

The views give ``res_ready`` a pin capacitance of 21.2 fF, where every other
input has at most 6 fF and most under 1 fF. The port drives one net of 82 um
to ``rebuffer582``, a buffer at x = 200 um that feeds the formatter, because
the timing-driven global placement rebuffered the port's net before the port
buffers were placed (the net is the same in the global placement's DEF).
The views take that wire as a lumped load behind the pin, and the sign-off
times it as a distributed one from the top's driver, so both of the port's
checks move by 4 to 8 ps, setup pessimistic and hold optimistic in the views.
Release 1.5's layout had the port buffer at the pin. The first read of this
layout, on a sign-off of its slack alone, gave the same 36 figures.

A flow change that keeps the functional ports' nets out of the timing-driven
placement and the port buffers and their nets out of later repairs (run r16l)
put ``res_ready``'s buffer 2.8 um from its pin at placement. The rest of that
layout was worse than run r16j's: the global route's repair ended at
-13.7 ps on EP's write into the survivor queue, the eco rounds at +3.7 ps on
capture bank 2's read data into the merge's ``outcome``, and the threshold
voltage stage stopped on a port buffer that the change had made untouchable.
The change was therefore not taken into the flow, and the views of release
1.6 keep the error above.

Earlier clean checkouts
-----------------------

A fresh clone of run r16i's commit, in release 1.5's outline, ran ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in 1 hour 35 minutes and gave
SIGNOFF OPEN with 26 checks passed, open only the listed size and goal items
(102,837 cells, buffers and ties aside, against 100,000; cell area 17,018 um2
against 16,800 um2; die area 48,477 um2 against 44,000 um2). Setup was
+30.2 ps at SS, hold +8.1 ps at FF, the block's power 8.417 mW, the drop
1.57% and 1.52%, and every own check passed, the floorplan's among them on
the routed layout (53.9%). The views' read-back failed on ``res_ready``, with
five of 36 comparisons 2.98 to 4.32 ps from the sign-off. CI then failed on
that commit at the placed layout's utilization (Layout runs), so it did not
become the release, and its figures stand here only.

A fresh clone of run r16h's flow was stopped by hand during its sign-off once
the same layout's timing had read +4.9 ps of hold at FF (run r16h above). A
fresh clone of the next commit stopped in its flow at the threshold voltage
stage's hold guard (Layout runs), and nothing of it was signed off.

Before them the same steps ran on the commit of run r16b (its RTL and flow,
the first mend of item 5), in a fresh clone with an empty build folder: its
final DEF was byte for byte r16b's, and ``make signoff SIGNOFF_FLAGS=--record``
gave SIGNOFF FAIL with 23 checks passed. The block's power without macros was
8.5733 mW against the guard of 8.5 mW, not listed; the die area was listed;
the bench failed the ``fanout`` run (15 of 16 items, fanout ratio 1.3435),
and coverage, mutants and two gate-level runs failed with it, all listed.
Setup was +29.9 ps at SS and hold +5.8 ps at FF. Of the own checks the gating
rule failed on ``u_merge.premarked`` (24 bits, 90.1% hold, not named), which
the specification now names (Power and clocking, Registers left ungated); the
rest passed, and the views' read-back passed 36 comparisons within 0.46 ps
above and 0.82 ps below. That commit was not released.

CI
--

``bash .ci/run`` ran in a fresh clone of 0da39cd, the commit of this record
before its CI and abstract lines, with an empty home folder: 6 of 6 steps
passed in 640 s (model and check tests, ``lint-rtl``, the function checks,
the flow's checks, the early sign-off and the floorplan check, 48.1% placed).
The CI run of run r16i's commit, in release 1.5's outline, had failed at the
floorplan check (Layout runs).

Open
----

- The netlist holds 102,840 cells, buffers and ties aside, against the
  specification's ceiling of 100,000 (twice the planned 50,000). The cell
  area of 17,443 um2 is over the project's guard of 16,800 um2, and the
  block's power of 8.552 mW over its guard of 8.5 mW. All three stand in
  ``tb/pending``. Item 5 costs about 6,700 cells over four synthesis seeds,
  and a cheaper premark passed the ceiling but missed the setup goal by
  2.1 ps (run record "Fan-out throughput", run r16k).
- The die area is 50,327 um2 against the specification's 44,000 um2, in
  ``tb/pending``.
- The views' read-back fails on ``res_ready`` (Hand-off). Its cause is
  known; the flow change tried for it (run r16l) lost setup elsewhere and
  conflicted with the threshold voltage swaps, and was not taken.
- The global route's estimate missed the routed delay of the capture banks'
  long read nets by 50 to 60 ps in four of the runs above; the eco rounds
  recover it, and its cause is open.
- The flow's timer reads hold at FF up to 5.5 ps above the sign-off on the
  macros' write data; the eco rounds' margin of 12 ps rests on that one
  measured path.
- The packed-word queue's bound of two words, on which the hold of item 2
  rests, was seen in simulation on the RTL of items 1 to 4 and is not
  enforced by the logic (RTL above).
- The sign-off's RTL check takes 889 register bits of the wide lanes as
  retimed, as in release 1.5.
- ``signoff run --release`` and the lockstep check were not run on this
  release.
- The SRAM macros have typical views only, the drop assumes 16 um bump pads,
  the views cover functional mode only, and no chip router has been run
  against the abstract.
