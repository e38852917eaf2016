Release 1.8
===========

Release 1.8 mends the cost of lists whose survivors all come from their first
words, and a fault of lists of exactly 128 threads that its test found. The
constraints, the outline (core 278.100 x 173.880 um), the macros' places, the
pins' edges and layers and the settings of synthesis and of the layout are
those of release 1.7; the layout is new from the RTL. The release is commit
6088e4e (RTL of 88d8285, power chapter of 6088e4e), and the records follow.

Its clean checkout's ``make signoff`` gave SIGNOFF OPEN with 27 checks
passed: the one open item is the die area, listed as in releases 1.5 to 1.7,
and every own check passed. The netlist holds 97,661 cells, buffers and ties
aside (ceiling 100,000), the cell area is 16,527 um2 (guard 16,800 um2), the
block's own power 8.339 mW (guard 8.5 mW), setup +31.8 ps at SS and hold
+7.8 ps at FF, and ``fanout_timed`` takes 1.0118 times its cost.

RTL
---

The requirements charge a byte with T live threads max(ceil(T / 4), 6)
cycles when its saves do not collide in a capture bank. On release 1.7's RTL
a list whose first half made every survivor took up to 1.30 times that: a
forking list, instruction i stepping to 2i and 2i + 1 modulo T, took 9,241
cycles for a cost of 7,110 at T = 94, and lists of 30 threads with five
successors 9 cycles for their cost of 8.

Cause. The first half of such a list makes eight survivors a cycle, or twenty
for closures of five, and DP took four entries a cycle, so the survivor queue
of 24 entries filled and EX waited for room. The second half makes only
duplicates, which EP drops, and DP then had nothing left to take while the
lanes passed it. LW writes one word of four threads a cycle, the formula's
rate, so the survivors of the first half cannot be written as fast as they
are made, and a backlog of about T / 2 entries must wait somewhere while the
lanes pass the second half.

Designs were built and judged on the bench's ``fanout_timed`` file and on
synthesis (cells counted from synthesis's report without buffers and ties;
the sign-off counted release 1.7's netlist at 97,016):

=========================================  ==========  =================  ==========
Design                                     Fanout      Cells, buffers     Area at
                                           ratio       and ties aside     synthesis
=========================================  ==========  =================  ==========
release 1.7                                1.1101      97,025             21,187.5
DP takes 8 unmarked entries, words queue   1.0116      102,280            21,749.4
of 16, eight head reads of 24 slots
the same with a words queue of 8           1.0167      97,971             21,224.9
the same with a words queue of 12          1.0118      99,666             21,487.7
words queue of 12, heads read by column    1.0118      97,595             21,162.9
=========================================  ==========  =================  ==========

DP now takes up to eight entries a cycle when none of them is marked for the
live-pair check, as many as fill two words with the tail word, since only the
first four heads have a query; a list at live addresses still goes through DP
four entries a cycle. The backlog waits in the packed-word queue, which went
from 4 to 12 words, written by parity so that its entries need no multiplexer,
and holding no index, since LW writes each half's words in order from its
clear. The queue of 8 words left the list of 94 threads at 1.052 times its
cost. The survivor queue's eight heads are read as one slot of each column of
eight slots, through a row register per column and a turn by the first head's
column, in place of a 24-to-1 read per head, which with the queue of 12 words
took 2,071 cells more. A half now counts as busy while words of it wait in the
queue, which enforces what release 1.6 relied on (at most two words queued at
a close).

A probe of 96 threads whose first 36 make every survivor, eight of them
through closures of four entries, took 1.0454 times its cost with the queue of
12 words (1.0448 with 16), and 1.0868 with 10. A probe of forking lists of 48
and 94 threads at live addresses took 1.98 times its cost on both release
1.7's RTL and this one, since EP passes every live candidate on and DP checks
four marked entries a cycle; the cost model lists it among the further cycles.

Fault of full lists. A probe of lists of exactly 128 threads found that DP's
5-bit word count wrapped to 0 after 32 words, so a list whose close marker DP
took after its 32nd word closed with a total of 0. A step that had not yet
started then ended at once and the 128 threads were lost: 5 of 48 windows
ended *no match* where *match* was due on release 1.7's RTL, and 8 of 48 on
76c6c83, where DP's wider take made late closes more frequent. The word count
of DP and of the step are now 6 bits, and LR reads no word past the 31st
(6dec0db).

Tests
-----

``fanout_timed`` gained the forking lists of 48, 64, 80 and 94 threads and a
200-byte window of five successors (6093a8a). On release 1.7's RTL the file
fails with a fanout ratio of 1.1101 and passes now at 1.0118. ``list_full``
holds the 48 windows of the full lists, read by the ``directed`` run
(5a6545f); it fails on release 1.7's RTL as above and passes at seeds 1 to 5.
The bench passes 16 of 16 runs; ``step_cost_ratio`` and its backreference
figure are unchanged (0.9458 and 1.0109).

Layout runs
-----------

Every run is the committed flow of release 1.7 on the commit named. Setup is
the flow's own figure at SS, and cell area is that of the cells after the eco
rounds, taps and fill aside.

=====  ===========================  =========  ================  ==========  ==========
Run    Commit                       Clock      Global route      After the   Cell area
                                    tree       (before repair)   eco rounds
=====  ===========================  =========  ================  ==========  ==========
r18a   76c6c83 (99,260 cells)       +34.4 ps   +40.8 (-34.4) ps  +25.4 ps    16,949 um2
r18b   6dec0db (100,300 cells)      +7.7 ps    +5.7 (-17.6) ps   -41.9 ps    16,743 um2
r18c   88d8285 (99,581 cells),      +47.3 ps   +22.9 (-1.6) ps   +27.1 ps    16,527 um2
       seven threads
=====  ===========================  =========  ================  ==========  ==========

Run r18a met setup but its cells took 16,949 um2 against the guard of 16,800
um2: its global route read -34.4 ps before repair, on the walker's path from
``walk_pos`` to a chunk candidate whose launch clock arrived 61 ps after the
capture clock, and the repair bought 2.0% of area for it against 1.4% in
release 1.7. Run r18b lost 34.3 ps from the global route to the routed layout
(+5.7 to -28.6 ps), the loss on the capture banks' read nets that release
1.6's runs showed; its first eco round read -161.4 ps after rerouting the
repaired nets, and the second ended at -41.9 ps on capture bank 0's read data
(the message of 88d8285 gives the first round's figure as the routed
layout's). For run r18c the thread list's busy flag was taken off DP's word
valid (88d8285), after synthesis had named the path from DP's head slot to the
queued-word count as the latest of the design; its routed layout met setup
after the first eco round. The threshold voltage swaps ended it at +24.5 ps
and 12.0 ps of hold at FF. Its placement at seven threads was byte for byte
that of eight threads, and the clean checkout at eight threads rebuilt it byte
for byte.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran in a fresh clone of
6088e4e with an empty build folder and the specification's locked limits
beside it, with the guards of release 1.7. It took 1 hour 35 minutes on 15
cores, shared with the hand-off steps and a CI run in other checkouts: the
flow at eight threads, whose DEF after the threshold voltage swaps was byte
for byte run r18c's and whose final DEF was the main checkout's, then the
sign-off at six checks at a time, and the own checks.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  bench        16 of 16 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  crossings    5 of 5 items passed, 192 s
   PASS  grid         7 of 7 items passed, 254 s
   PASS  lvs          7 of 7 items passed, 478 s
   PASS  equiv        6 of 6 items passed, 495 s
   PASS  placement    4 of 4 items passed, 1504 s
   PASS  gatesim      24 of 24 items passed, 1584 s
   PASS  electrical   13 of 13 items passed, 1975 s
   PASS  parasitics   3 of 3 items passed, 1977 s
   PASS  slack        36 of 36 items passed, 1979 s
   PASS  corners      11 of 11 items passed, 1979 s
   PASS  macros       15 of 15 items passed, 2121 s
   PASS  drc          3 of 3 items passed, 2220 s
   PASS  power        4 of 4 items passed, 2278 s
   PASS  mutants      2 of 2 items passed, 2375 s
   PASS  rtl          7 of 7 items passed, 2983 s
   PASS  exceptions   3 of 3 items passed, 4188 s
   PASS  constrained  19 of 19 items passed, 4189 s
   PASS  clocks       16 of 16 items passed, 4189 s
   PASS  sdc          23 of 23 items passed, 4190 s
   PASS  ir           2 of 2 items passed, 4568 s
   PASS  routing      6 of 6 items passed, 4625 s
   OPEN  goals        6 of 7 items passed, 0 s
   SIGNOFF OPEN rxe_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN: the die area (50,327 um2 against 44,000 um2) is
the one item that fails, as ``tb/pending`` lists it. The size check passed
with 97,661 cells, buffers and ties aside, and the goals of cell area, block
power, setup and hold passed.

============================================  ================  =====================
Figure (sign-off of 6088e4e)                  Guard or target   Result
============================================  ================  =====================
setup, SS (TT, FF, shift at SS)               +25 ps            +31.8 ps (+250.0,
                                                                +355.5, +662.3 ps)
``clk_pb`` setup, SS                          0 ps              +201.8 ps
hold, FF (SS, TT)                             +5 ps             +7.8 ps (+32.7,
                                                                +22.1 ps)
block power without macros, workload, SS      8.5 mW            8.339 mW
cell area                                     16,800 um2        16,527 um2
logic cells, buffers and ties aside           100,000           97,661
die area                                      44,000 um2        50,327 um2, open
drop, ``VDD`` / ``VSS``, SS                   2.5%              1.65% / 1.45%
bench                                         16 of 16          16 of 16
``step_cost_ratio``, ``_backref``, fanout     1.05              0.9458, 1.0109,
                                                                1.0118
coverage, lines and branches                  90%               99.1% and 97.3%
mutants, all and control                      85% and 70%       96.7% and 100%
============================================  ================  =====================

The worst setup path at SS runs from program copy 0's macro through the lanes
to the merge's ``premarked[4]`` (+31.8 ps), as in release 1.7. The worst hold
path at FF ends at capture bank 3's write data from the capture unit's
``stored`` bits of lane 2 (+7.8 ps); the flow's worst hold at FF was 12.0 ps.
The block's own 8.339 mW are 1.935 mW in the clock tree, 1.712 mW in the
registers and 4.692 mW in the other logic and hold buffers; leakage is
1.689 mW. The routed wire is 1.266 m long (1.233 m in release 1.7). The RTL
check passed with 2,044 of its 38,946 compare points resting on 20,000
random cycles (release 1.7: 1,969 of 37,387), and the equivalence check
proved the final netlist against the synthesized one. Mutant 20, the
equivalent one argued under Verification, Mutants, survives again.

The own checks all passed: 713 hold buffers (at most 2,300), four-state runs
of the RTL and the netlist, eight chains of 1,547 and 1,548 flip-flops with
the shift simulation through all, no SLVT cell (96,458 RVT and 21,707 LVT of
118,165), ``clk_core`` insertion 301.5 ps and skew 34.8 ps over all sinks at
SS (``clk_pb`` 139.4 and 6.0 ps), register skew by branch class 25.8 ps (at
most 50), the M5 to M7 track table, no shape above M7 in the GDS, the
floorplan's nine targets (50.9% routed from 47.9% placed) and the gating rule
(395 banks, 16 left ungated by name, 379 gates; ``u_merge.head_row`` holds in
51.2% of the cycles and ``u_list.queued`` in 56.6%).

``clk_core``'s latest sink at SS is capture bank 0's clock pin, at 301.5 ps,
23.5 ps after the mean arrival of 278.0 ps; it is within the requirement's
350 ps and 1.5 ps over the specification's tree target of 300 ps.

Hand-off
--------

``make handoff`` wrote every view in the main checkout, from the layout
whose final DEF is byte for byte that of the clean checkout: the slow,
typical and fast timing views, each in a session of its own with one corner
loaded, the abstract, the chain file (eight chains of 1,547 and 1,548
flip-flops), the hand-off SPEF, the final netlist with scan and the GDS.
``make checks-abstract`` passed (500 signal pins on their planned edges and
layers, obstructions on M2 to M7), and the ``clk_core`` pin carries 2.51 fF
in the slow view.

The read-back (``make handoff-check``) took as reference a sign-off of the
same layout's slack alone, run in the main checkout, whose worst setup and
hold (+31.8 and +7.8 ps) are those of the clean checkout. It passed: all 36
comparisons came within 0.39 ps above and 0.72 ps below the sign-off.
``make handoff-check-moved``, a copy of the slow view with ``res_ready``'s
hold check 3 ps lower, failed on that arc alone (3.11 ps above the
sign-off), as it must. The hand-off steps took 68 minutes beside the
sign-off.

CI
--

``bash .ci/run`` ran in a fresh clone of ef16529 with an empty home folder:
6 of 6 steps passed in 768 s (model and check tests, ``lint-rtl``, the
function checks, the flow's checks with the equivalence proof, the early
sign-off and the floorplan check, 47.9% placed). On 3a7831c, the commit before
this line, 6 of 6 passed in 587 s.

Release run
-----------

``signoff run --release`` ran in the same clean checkout, with its own output
folder and four checks at a time, in 1 hour 21 minutes, beside the hand-off
steps and the CI run. It gave SIGNOFF FAIL with 28 checks passed, the lock
and the record (19 figures) among them: the only failure is the listed die
area, since a release run admits no open item, as in releases 1.5 and 1.7.

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL rxe_engine (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Open
----

- The die area is 50,327 um2 against the specification's 44,000 um2, in
  ``tb/pending``.
- Forking lists at backreference-live addresses cost about twice the formula
  (1.98 times on the probe above), because EP passes every live candidate on
  and DP checks four marked entries a cycle. No design for it was built; a
  DP that checks eight marked entries a cycle needs four more live-pair
  queries over 128 entries.
- ``clk_core``'s insertion delay at SS is 301.5 ps, 1.5 ps over the
  specification's tree target of 300 ps.
- The global route's estimate missed the routed delay by 34.3 ps in run
  r18b, which the eco rounds did not recover; the release's layout lost
  3.1 ps. The cause is open.
- The flow's worst hold at FF was 12.0 ps and the sign-off's 7.8 ps, on a
  capture bank's write data, within the eco rounds' margin of 12 ps.
- The sign-off's RTL check rests 2,044 of 38,946 compare points on its random
  cycles.
- The lockstep check was not run on this release (it is out of CI and
  ``make signoff``, as the README says).
- The SRAM macros have typical views only, the drop assumes 16 um bump pads,
  the views cover functional mode only, and no chip router has been run
  against the abstract.
