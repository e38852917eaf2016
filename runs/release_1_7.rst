Release 1.7
===========

Release 1.7 is release 1.6's RTL (9928b01) laid out again with new settings
of synthesis and of the layout's repair, so that the netlist meets the
specification's cell ceiling, the cell area and the block's power meet the
project's guards of release 1.5, and the views' read-back passes at
``res_ready``. The RTL, the constraints, the outline (core 278.100 x
173.880 um), the macros' places and the pins' edges and layers are those of
release 1.6; the pins move along their edges. The settings are commits
81680c5 (synthesis and the router's effort, the ports' buffers kept, the
repair's price of period in area) and 33206bd (the ports' buffers held at
their pins), and fff1056 takes the rows that no longer fail off the pending
list. Its layout runs carry on the lettering of release 1.6's, since they
answer that release's open items.

Its clean checkout's ``make signoff`` gave SIGNOFF OPEN with 27 checks
passed: the one open item is the die area, listed as in releases 1.5 and 1.6,
and every own check passed. The netlist holds 97,016 cells, buffers and ties
aside (ceiling 100,000), the cell area is 16,524 um2 (guard 16,800 um2), the
block's own power 8.283 mW (guard 8.5 mW), setup +30.3 ps at SS and hold
+7.0 ps at FF, and the views' read-back passes all 36 comparisons within
0.57 ps (run r16x below).

Layout runs
-----------

Run r16j's netlist held 102,840 cells, buffers and ties aside, over the
specification's ceiling, and 17,443 um2 of cells over the project's guard,
and its views failed the read-back on ``res_ready``. The runs below start
from the same commit's RTL (9928b01) unless they name the same-index
premark of run r16k, which was tried again with the other changes and not
taken. Synthesis is at medium effort in run r16j and at high effort in every
run below; the outline is run r16j's. Setup is the flow's own figure at SS,
and cell area is that of the cells after the eco rounds, taps and fill aside.
Runs r16u to r16w ran their stages from the clock tree on at seven threads
from run r16t's placement; run r16x is the committed flow at eight threads,
and its layout is byte for byte that of run r16w.

=====  ===========================================  =========  =========  ==========  ==========
Run    Netlist and change                           Clock      Global     After the   Cell area
                                                    tree       route      eco rounds
=====  ===========================================  =========  =========  ==========  ==========
r16m   same-index premark (98,602 cells); ports'    -16.1 ps   -9.9 ps    stopped     --
       buffers kept and slack given to area from
       the clock tree on (not adopted)
r16n   r16m with a price of 10% of area a percent   -7.9 ps    +1.2 ps    stopped     --
       of the period (not adopted)
r16o   same-index premark; ports' buffers kept      -24.8 ps   -11.1 ps   +4.2 ps     17,456 um2
       from global placement on (not adopted)
r16p   r16o at the router's high effort (not        +10.8 ps   +6.3 ps    +22.9 ps    17,155 um2
       adopted)
r16q   9928b01's RTL (98,635 cells); r16p's flow    +15.0 ps   +29.2 ps   +25.9 ps    17,383 um2
r16r   r16o's placement with the ports' buffers     -17.3 ps   --         --          --
       held firm, clock tree only
r16s   r16p's clock tree with a power recovery      --         +2.1 ps    --          --
       after the global route's repair (not
       adopted)
r16t   r16q with the ports' buffers held firm       +11.0 ps   +22.3 ps   +25.1 ps    17,399 um2
       (the flow of 33206bd), price of 20%
r16u   r16t's placement, price of 10%               +22.0 ps   +40.0 ps   +25.0 ps    16,801 um2
r16v   r16t's placement, price of 5%                +30.6 ps   +4.0 ps    +23.8 ps    16,759 um2
r16w   r16t's placement, price of 7%                +38.2 ps   +44.8 ps   +26.1 ps    16,524 um2
r16x   r16w as committed (81680c5 and 33206bd)      +38.2 ps   +44.8 ps   +26.1 ps    16,524 um2
=====  ===========================================  =========  =========  ==========  ==========

Synthesis at high effort, which also builds at medium and keeps the better
by its own estimate, gave 98,635 cells from the released RTL and 98,602 from
the same-index premark, where medium gave 103,957 and 103,507: the premark's
2,000 cells are no longer needed for the ceiling, and the released RTL's
timing was the better of the two after the global route (+29.2 ps in run
r16q against +6.3 ps in run r16p), so the RTL stays as it is. At high
effort synthesis estimated the clock's miss at 179 ps for the released RTL
and at 291 ps for the same-index form (155 ps at medium), and at the
router's normal effort the latter ended the eco rounds at +4.2 ps (run
r16o). The router's high effort, which adds to setup repair and places new
logic again, took the same netlist to +22.9 ps in 300 um2 less area (run
r16p).

Giving the slack past the target to area and power (runs r16m and r16n)
cost 10 to 15 ps at the global route. A power recovery after the global
route's repair left the area as it was (25,199 against 25,204 um2 of the
whole die's cells and macros) and took 4.2 ps (run r16s).

The repair's price of a percent of the period had been set at 20% of area in
release 1.5, when the eco stage stopped near +10 ps on the wide lanes at the
router's normal effort. At high effort, from run r16t's placement, 20% gave
17,399 um2 of cells after the eco rounds, 10% 16,801 um2, 7% 16,524 um2 and
5% 16,759 um2, with setup after the eco rounds between +23.8 and
+26.1 ps. The flow takes 7%. Against run r16q (20%, 17,383 um2) the cells
of the synthesized netlist take 651 um2 less and the repair's buffers 202 um2
less, and its rebuilt logic about the same (4,216 against 4,219 um2).

``res_ready``: with the router's setting that keeps each port's buffer
(``tools/stage.tcl``) read by the global placement, the port's buffer stood at
x = 279.9 um against the pin's 282.4 um (a trial of that placement alone on
run r16m's database before global placement), where run r16j's stood at
200 um. The repair after the clock tree then moved it to 255.0 um (run
r16o), and held firm it stayed at 279.2 um (run r16r). In run r16x it stands
at 279.3 um, 3 um from the pin, through the final layout. Every port with a
buffer of its own has it held so: 483 of them.

The routed layout of run r16x read +27.2 ps against +44.8 ps at the global
route, and 4.6 ps of hold at FF; the first eco round gave +18.6 ps and the
second +26.1 ps with hold at 12.2 ps, and the threshold voltage swaps moved
44,028 cells (leakage at SS from 2.066 to 1.670 mW), ending at +24.6 ps and
12.1 ps of hold. It placed at 47.9% and the floorplan check met its nine
targets, with eight chains of 1,483 flip-flops.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran in a fresh clone of
fff1056 with an empty build folder and the specification's locked limits
beside it. It took 1 hour 35 minutes on 15 cores, shared with the hand-off
steps of the same layout in the main checkout: the flow about 20 minutes at
eight threads, whose final DEF and netlist were byte for byte run r16x's,
and the sign-off at six checks at a time, with the own checks beside it.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  structure    7 of 7 items passed, 75 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 78 s
   PASS  placement    4 of 4 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  grid         7 of 7 items passed, 203 s
   PASS  crossings    5 of 5 items passed, 307 s
   PASS  lvs          7 of 7 items passed, 551 s
   PASS  equiv        6 of 6 items passed, 705 s
   PASS  gatesim      24 of 24 items passed, 1859 s
   PASS  macros       15 of 15 items passed, 1900 s
   PASS  power        4 of 4 items passed, 2169 s
   PASS  electrical   13 of 13 items passed, 2247 s
   PASS  parasitics   3 of 3 items passed, 2249 s
   PASS  slack        36 of 36 items passed, 2251 s
   PASS  corners      11 of 11 items passed, 2251 s
   PASS  drc          3 of 3 items passed, 2503 s
   PASS  mutants      2 of 2 items passed, 2700 s
   PASS  ir           2 of 2 items passed, 2793 s
   PASS  rtl          7 of 7 items passed, 2932 s
   PASS  routing      6 of 6 items passed, 4334 s
   PASS  exceptions   3 of 3 items passed, 4611 s
   PASS  constrained  19 of 19 items passed, 4611 s
   PASS  clocks       16 of 16 items passed, 4612 s
   PASS  sdc          23 of 23 items passed, 4612 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        6 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rxe_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN: the die area (50,327 um2 against 44,000 um2) is
the one item that fails, as ``tb/pending`` lists it. The size check passed
with 97,016 cells, buffers and ties aside, and the goals of cell area, block
power, setup and hold passed.

============================================  ================  =====================
Figure (sign-off of fff1056)                  Guard or target   Result
============================================  ================  =====================
setup, SS (TT, FF, shift at SS)               +25 ps            +30.3 ps (+252.8,
                                                                +363.5, +623.9 ps)
``clk_pb`` setup, SS                          0 ps              +189.7 ps
hold, FF (SS, TT)                             +5 ps             +7.0 ps (+33.6,
                                                                +20.6 ps)
block power without macros, workload, SS      8.5 mW            8.283 mW
cell area                                     16,800 um2        16,524 um2
logic cells, buffers and ties aside           100,000           97,016
die area                                      44,000 um2        50,327 um2, open
drop, ``VDD`` / ``VSS``, SS                   2.5%              1.66% / 1.45%
bench                                         16 of 16          16 of 16
``step_cost_ratio``, ``_backref``, fanout     1.05              0.9458, 1.0109,
                                                                1.0425
coverage, lines and branches                  90%               99.0% and 97.2%
mutants, all and control                      85% and 70%       96.7% and 100%
============================================  ================  =====================

The worst setup path at SS runs from program copy 0's macro through the lanes
to the merge's ``premarked[2]`` (+30.3 ps); at TT and FF the worst setup paths
run from ``res_ready`` to the formatter's result gate. The worst hold path at
FF ends at capture bank 1's write data from the capture unit's ``stored``
bits of lane 3 (+7.0 ps), a path of the kind that set the eco rounds' margin
of 12 ps; the flow's worst hold at FF was 12.1 ps.

The own checks all passed: 869 hold buffers (at most 2,300), four-state runs
of the RTL and the netlist, eight chains of 1,483 flip-flops with the shift
simulation through all, no SLVT cell (95,323 RVT and 20,736 LVT of 116,059),
``clk_core`` insertion 315.3 ps and skew 51.9 ps over all sinks at SS
(``clk_pb`` 135.3 and 6.5 ps), register skew by branch class 35.3 ps (at most
50), the M5 to M7 track table, no shape above M7 in the GDS, the floorplan's
nine targets (50.9% routed from 47.9% placed) and the gating rule (386 banks,
15 left ungated by name, 371 gates). The block's own 8.283 mW are 1.930 mW in
the clock tree, 1.664 mW in the registers and 4.689 mW in the other logic and
hold buffers; leakage is 1.706 mW, 1.160 mW of it in the macros. The routed
wire is 1.233 m long against 1.279 m in release 1.6.

``clk_core``'s latest sink at SS is capture bank 1's clock pin, at 315.3 ps,
39.9 ps after the mean arrival of 275.4 ps, which the specification allows
(up to 50 ps after); it is within the requirement's 350 ps but over the
specification's tree target of 300 ps (Timing, Clock tree targets). In
release 1.6 the latest sink stood at 294.0 ps. The register skew by branch
class, 35.3 ps, meets the target of 50 ps.

The sign-off's RTL check passed with 1,969 of its 37,387 compare points
resting on 20,000 random cycles, as in release 1.6 (1,957 of 37,393), and the
equivalence check proved the final netlist against the synthesized one.

Hand-off
--------

``make handoff`` wrote every view in the main checkout, from the layout of
run r16x, whose final DEF and netlist are byte for byte those of the clean
checkout: the slow, typical and fast timing views, each in a session of its
own with one corner loaded, the abstract, the chain file, the hand-off SPEF,
the final netlist with scan and the GDS. ``make checks-abstract`` passed (500
signal pins on their planned edges and layers, obstructions on M2 to M7), and
the ``clk_core`` pin carries 2.45 fF in the slow view.

The read-back (``make handoff-check``) took as reference a sign-off of the
same layout's slack alone, run in the main checkout, whose worst setup and
hold (+30.3 and +7.0 ps) are those of the clean checkout. It **passed**: all
36 comparisons came within 0.57 ps above and 0.39 ps below the sign-off.
``res_ready``, which failed in release 1.6 by up to 7.67 ps, now reads:

.. code-block:: text

   slow     res_ready   setup      53.83       53.46     0.37
   slow     res_ready   hold      200.21      200.13     0.08
   typical  res_ready   setup     252.93      252.77     0.16
   typical  res_ready   hold      134.18      134.14     0.04
   fast     res_ready   setup     363.70      363.53     0.17
   fast     res_ready   hold       98.47       98.40     0.07

``make handoff-check-moved``, a copy of the slow view with ``res_ready``'s
hold check 3 ps lower, failed on that arc alone (3.08 ps above the
sign-off), as it must.

CI
--

``bash .ci/run`` ran in fresh clones with an empty home folder: on beab33f
(the release's records) 6 of 6 steps passed in 775 s, and on 9125acd, the
commit before this record's CI and release-run lines, 6 of 6 passed in 593 s
(model and check tests, ``lint-rtl``, the function checks, the flow's checks
with the equivalence proof, the early sign-off and the floorplan check, 47.9%
placed).

Release run
-----------

``signoff run --release`` ran in the same clean checkout, with its own output
folder and four checks at a time, in 1 hour 26 minutes. It gave SIGNOFF FAIL
with 28 checks passed, the lock and the record (19 figures) among them: the
only failure is the listed die area, since a release run admits no open
item, as in release 1.5.

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL rxe_engine (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Open
----

- The die area is 50,327 um2 against the specification's 44,000 um2, in
  ``tb/pending``. Sized again at 48% for release 1.7's netlist the core would
  be 276.858 x 173.070 um (die about 49,880 um2); the outline stays, since the
  netlist places at 47.9% in it.
- ``clk_core``'s insertion delay at SS is 315.3 ps at a capture bank's clock
  pin, over the specification's tree target of 300 ps and within the
  requirement's 350 ps (above); its cause was not looked into.
- The global route's estimate missed the routed delay again: run r16x lost
  17.6 ps of setup from the global route's repair to the routed layout
  (+44.8 to +27.2 ps), and release 1.6's runs lost 50 to 60 ps on the capture
  banks' read nets; the eco rounds recover it, and its cause is open.
- The flow's worst hold at FF was 12.1 ps and the sign-off's 7.0 ps, on a
  capture bank's write data, a gap of 5.1 ps beside the 5.5 ps that set the
  eco rounds' margin of 12 ps; the margin rests on those two readings.
- The packed-word queue's bound of two words is not enforced by the logic
  (release record 1.6, RTL).
- The sign-off's RTL check takes 889 register bits of the wide lanes as
  retimed, and 1,969 compare points rest on its random cycles.
- The lockstep check was not run on this release (it is out of CI and
  ``make signoff``, as the README says).
- The SRAM macros have typical views only, the drop assumes 16 um bump pads,
  the views cover functional mode only, and no chip router has been run
  against the abstract.
