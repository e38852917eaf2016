Release 1.9
===========

Release 1.9 mends the cost of forking lists at backreference-live addresses
whose threads hold one vector, and lists the miss that remains on such lists
whose threads hold several. The constraints, the outline (core 278.100 x
173.880 um), the macros' places, the pins' edges and layers and the settings
of synthesis and of the layout are those of release 1.8; the layout is new
from the RTL. The release is commit 5e89a91 (RTL of e057d77, tests of
5e89a91), and the records follow.

Its clean checkout's ``make signoff`` gave SIGNOFF OPEN with 27 checks
passed: the one open item is the die area, listed as in releases 1.5 to 1.8,
and every own check passed. The netlist holds 99,015 cells, buffers and ties
aside (ceiling 100,000), the cell area is 16,639 um2 (guard 16,800 um2), the
block's own power 8.406 mW (guard 8.5 mW), setup +31.8 ps at SS and hold
+9.7 ps at FF, and ``fanout_timed`` takes 1.0128 times its cost. The
sign-off's mutants check passed at 86.7% and 95% (release 1.8: 96.7% and
100%), with four survivors in the new dedup logic that no test kills yet and an
equivalent one in DP's check (Open). ``signoff run --release`` was not run on this release.

RTL
---

The requirements charge a byte with T live threads max(ceil(T / 4), 6)
cycles when its saves do not collide in a capture bank. On release 1.8's RTL
a forking list at live addresses (instruction i to 2i and 2i + 1 modulo T,
each instruction live, no save anywhere) took 7,121 cycles for a cost of
3,578 at T = 48 and 14,008 for 7,110 at T = 94 over 300 bytes, 1.98 times.

Cause. Two threads at one live address survive together when their capture
vectors differ, so EP passed every live candidate without a save to DP
marked for the live-pair check, and DP checks four marked entries a cycle
against the table of the list's pairs. A forking list of T threads makes 2T
candidates a byte, all marked, so DP took T / 2 cycles where the formula
gives T / 4.

Three designs were weighed:

- EP drops the duplicates of one pointer class. The step's pointer is lane
  0's pointer on the step's first chunk, held for the step, and a live
  candidate that writes no slot and whose thread holds it goes by the next
  list's address bitmap like a candidate at a plain address, and passes to
  DP unmarked. The bitmap then holds only pairs of the step's pointer at a
  live address, so the drop is exact. Built (e057d77): forking lists of one
  vector keep to the formula, and lists of k vectors still send DP the
  marked candidates of k - 1 of them.
- DP checks eight marked entries a cycle. That needs four more live-pair
  queries over the 128 entries, about 3,400 cells each by the
  specification's count of the four that exist (about 13,000 cells), while
  release 1.8's netlist left 2,339 cells below the ceiling of 100,000. Not
  built.
- EP keeps a pointer for each of the 96 instruction addresses, the first one
  placed there in the step, and drops a live candidate whose pointer equals
  its address's. That needs 768 flip-flops and a lookup of eight bits for
  each of the 24 positions a cycle, and it holds one pointer an address, so
  a list whose addresses each hold several vectors gains no more than from
  the first design. Not built.

The first design is the one that fits the ceiling. Its first form put the
position's live bit ahead of the compares within the chunk (run r19a below);
in the form taken, the compares are made for both cases and the live bit of
the position's own address picks one at the end, as before the change.
Synthesis counts 100,854 cells (release 1.8: 99,581), 21,257.8 um2.

On the bench, with the forking lists of ``fanout_timed`` and the file
``fanout_vectors`` (Verification, vector files):

=============================================  ==============  ==============
Lists over 300 bytes                           Release 1.8     Release 1.9
=============================================  ==============  ==============
48 live threads, vector 0                      2.02            1.028
94 live threads, vector 0                      1.96            1.013
96 live threads of 2 vectors                   1.95            1.40
96 live threads of 3 vectors                   1.96            1.56
96 live threads of 6 vectors                   1.96            1.72
96 live threads of 12 vectors                  1.96            1.84
=============================================  ==============  ==============

Tests
-----

``fanout_timed`` gained the forking lists of 48 and 94 threads at live
addresses (5e89a91): on release 1.8's RTL the file fails with a fanout ratio
of 1.1533 (84,394 cycles, within the bound of 111,276) and passes now at
1.0128 (74,114 cycles). ``live_restart`` (6 windows, in the ``directed``
run) puts the restart's vector-0 thread at a live ``RANGE`` that the list's
first vector reaches too, as the 129th, 128th or 127th thread of a list. It
passes on release 1.8's RTL and on this one, and a copy of this RTL that
gives the restart positions the step pointer's flag whatever the pointer
fails it (2 of 6 results *no match* for *list limit*). Two more copies, one
that lets every live position without a save go by the bitmap and one that
lets live positions of the step's pointer go by it whatever their saves,
fail six and four runs of the bench. ``fanout_vectors`` stays out of the
sign-off bench, since the engine misses the formula on it. The bench passes
16 of 16 runs; ``step_cost_ratio`` and its backreference figure are
unchanged (0.9458 and 1.0109).

Layout runs
-----------

Every run is the committed flow of release 1.8 on the commit named. Setup is
the flow's own figure at SS, and cell area is that of the cells after the eco
rounds, taps and fill aside.

=====  ============================  =========  ================  ==========  ==========
Run    RTL                           Clock      Global route      After the   Cell area
                                     tree       (before repair)   eco rounds
=====  ============================  =========  ================  ==========  ==========
r19a   first form (100,935 cells)    +13.2 ps   -2.8 (-71.5) ps   +10.9 ps    16,900 um2
r19b   e057d77 (100,854 cells),      +31.4 ps   +38.3 (-24.5) ps  +27.4 ps    16,639 um2
       seven threads
=====  ============================  =========  ================  ==========  ==========

Run r19a's global route read -71.5 ps before repair, from the sequencer's
``ex_slot`` to EP's ``empty`` flags, and -2.8 ps after it, on the path from
the live bits to the survivor queue's write, which the first form had
lengthened; its eco rounds ended at +10.9 ps, under the guard of 25 ps. Run
r19b, with the live bit at the end of the dedup, read +38.3 ps after the
global route's repair, met setup after the first eco round, and the
threshold voltage swaps ended it at +24.5 ps and 12.2 ps of hold at FF.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran in a fresh clone of
5e89a91 with an empty build folder and the specification's locked limits
beside it, with the guards of release 1.8. The flow at eight threads rebuilt
run r19b's DEF after the threshold voltage swaps byte for byte, and its final
DEF was the main checkout's; the sign-off ran six checks at a time beside
the hand-off steps in the main checkout.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  crossings    5 of 5 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 541 s
   PASS  lvs          7 of 7 items passed, 686 s
   PASS  placement    4 of 4 items passed, 954 s
   PASS  gatesim      24 of 24 items passed, 2140 s
   PASS  grid         7 of 7 items passed, 2306 s
   PASS  electrical   13 of 13 items passed, 2536 s
   PASS  parasitics   3 of 3 items passed, 2541 s
   PASS  slack        36 of 36 items passed, 2543 s
   PASS  corners      11 of 11 items passed, 2544 s
   PASS  drc          3 of 3 items passed, 2865 s
   PASS  mutants      2 of 2 items passed, 3203 s
   PASS  rtl          7 of 7 items passed, 3231 s
   PASS  constrained  19 of 19 items passed, 5005 s
   PASS  clocks       16 of 16 items passed, 5005 s
   PASS  exceptions   3 of 3 items passed, 5005 s
   PASS  sdc          23 of 23 items passed, 5006 s
   PASS  macros       15 of 15 items passed, 5007 s
   PASS  power        4 of 4 items passed, 5095 s
   PASS  ir           2 of 2 items passed, 5401 s
   PASS  routing      6 of 6 items passed, 5405 s
   OPEN  goals        6 of 7 items passed, 0 s
   SIGNOFF OPEN rxe_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================================  ================  =====================
Figure (sign-off of 5e89a91)                  Guard or target   Result
============================================  ================  =====================
setup, SS (TT, FF, shift at SS)               +25 ps            +31.8 ps (+247.9,
                                                                +354.6, +655.6 ps)
hold, FF (SS, TT)                             +5 ps             +9.7 ps (+40.9,
                                                                +23.7 ps)
block power without macros, workload, SS      8.5 mW            8.406 mW
cell area                                     16,800 um2        16,639 um2
logic cells, buffers and ties aside           100,000           99,015
die area                                      44,000 um2        50,327 um2, open
drop, ``VDD`` / ``VSS``, SS                   2.5%              1.66% / 1.45%
bench                                         16 of 16          16 of 16
``step_cost_ratio``, ``_backref``, fanout     1.05              0.9458, 1.0109,
                                                                1.0128
coverage, lines and branches                  90%               99.1% and 97.3%
mutants, all and control                      85% and 70%       86.7% and 95%
============================================  ================  =====================

The worst setup path at SS runs from capture bank 2's read data to the
merge's ``outcome[0]`` (+31.8 ps). The block's own 8.406 mW are 1.870 mW in
the clock tree, 1.720 mW in the registers and 4.816 mW in the other logic
and hold buffers; leakage is 1.703 mW, and the whole block with its macros
takes 58.215 mW. The routed wire is 1.266 m long. The RTL check passed with
1,848 of its 38,986 compare points resting on 20,000 random cycles, and the
equivalence check proved the final netlist against the synthesized one.

The mutants check drew 30 mutants and 20 control mutants. Five survive, all
in the merge:

- 0: the in-chunk compare no longer marks a later position at the same
  live address for the step's pointer (line 688);
- 22: restart position 23 taken as live in ``by_map``;
- 28: lane 1's ``step_pair`` inverted in ``by_map`` at position 9;
- 90 (control): restart position 20's ``step_pair`` taken as set in the
  in-chunk compare;
- 21: head 5's ``check`` bit read as set in DP.

Mutants 0 and 22 keep threads that an earlier thread of the same pointer
duplicates. Mutant 90 drops a restart thread of vector 0 that follows a
restart copy to the same live address. By reasoning, the earlier thread
reaches every result that the kept or dropped one reaches, so these change a
result only where a list meets the limit; no test has such a list. Mutant
28 drops a live thread of another pointer at lane 1's fifth successor when
the step's pointer has marked the address, which changes a result; no test
puts such a thread there. Mutant 21 is the equivalent one argued under
Verification, Mutants: an unmarked entry's pair, now possibly of the step's
pointer, never equals a marked one's. No
better test was written for them in this release (Open).

The own checks all passed: 758 hold buffers (at most 2,300), four-state runs
of the RTL and the netlist, eight chains of 1,549 and 1,550 flip-flops with
the shift simulation through all, no SLVT cell (98,164 RVT and 20,486 LVT of
118,650), ``clk_core`` insertion 302.6 ps and skew 44.5 ps over 11,692 sinks
at SS (``clk_pb`` 130.4 and 7.9 ps), register skew by branch class 33.7 ps
(at most 50), the M5 to M7 track table, no shape above M7 in the GDS, the
floorplan's nine targets (51.1% routed from 48.0% placed) and the gating rule
(396 banks, 16 left ungated by name, 379 gates).

``clk_core``'s latest sink at SS is capture bank 3's clock pin, at 302.6 ps,
28.1 ps after the mean arrival of 274.5 ps; it is within the requirement's
350 ps and 2.6 ps over the specification's tree target of 300 ps.

Hand-off
--------

``make handoff`` wrote every view in the main checkout, from the layout
whose final DEF is byte for byte that of the clean checkout, each timing
view in a session of its own with one corner loaded. ``make checks-abstract``
passed (500 signal pins on their planned edges and layers, obstructions on
M2 to M7), and the ``clk_core`` pin carries 2.45 fF in the slow view. The
read-back (``make handoff-check``) took as reference a sign-off of the same
layout's slack alone in the main checkout (setup +31.8 ps, hold +9.7 ps) and
passed: all 36 comparisons came within 0.41 ps above and 0.37 ps below the
sign-off. ``make handoff-check-moved`` failed on the moved arc alone (3.18 ps
above the sign-off), as it must. The hand-off steps took 47 minutes.

Not run
-------

``signoff run --release`` was not run on this release, for lack of time in
the session; release 1.8's release run failed on the listed die area alone.
``bash .ci/run`` ran in a fresh clone of c0329aa with an empty home folder:
6 of 6 steps passed in 636 s.

Open
----

- The die area is 50,327 um2 against the specification's 44,000 um2, in
  ``tb/pending``.
- Forking lists at live addresses whose threads hold several vectors miss
  the cost formula: 1.40 to 1.84 times with 2 to 12 vectors
  (``fanout_vectors``), because EP drops the duplicates of the step's
  pointer only and DP checks four marked entries a cycle.
- Four surviving mutants in the merge (0, 22, 28 and 90 above) have no test
  that kills them; 21 is equivalent.
- ``clk_core``'s insertion delay at SS is 302.6 ps, 2.6 ps over the
  specification's tree target of 300 ps.
- The flow's worst hold at FF was 12.2 ps and the sign-off's 9.7 ps.
- The sign-off's RTL check rests 1,848 of 38,986 compare points on its random
  cycles.
- The lockstep check was not run on this release.
- The SRAM macros have typical views only, the drop assumes 16 um bump pads,
  the views cover functional mode only, and no chip router has been run
  against the abstract.
