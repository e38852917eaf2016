Layout of the wide lanes
========================

The lanes of five candidates a cycle (run record "Backreference throughput",
Lanes of five candidates) bring the bench's ``step_cost_ratio_backref`` from
1.2110 to 1.0206 and ``step_cost_ratio`` from 1.0211 to 0.9703. Their layout
was built to the guards of release 1.4's sign-off: setup at least +25 ps at
SS, hold at least +5 ps at FF, and the block's power without the macros on
the workload at SS at most 8.5 mW. Runs r15a to r15m met no more than two
of the three at once; run r15n, the first with the repair hook read only from
the clock tree on, met all three, and release 1.5 is built with that flow
(run record "Release 1.5").

Runs
----

Every run is the full flow to GDS at 7 or 8 threads, in the outline sized
again at 48% (core 272.754 x 170.640 um, Floorplan, Outline), unless named
otherwise. Setup and hold of the flow are its own figures after the eco stage
or at the end; sign-off figures come from ``signoff run --only slack,power``
on the run's final layout. Power is the sign-off's, less the macros'.

=====  =======================================  ===========  =========  ==========  =========  ========
Run    Change                                   Flow setup   Sign-off   Sign-off    Block      Routed
                                                             setup      hold, FF    power      utiliz.
=====  =======================================  ===========  =========  ==========  =========  ========
r15a   first wide RTL with the timing changes   +5.4         +14.8      +5.3        8.829 mW   50.4%
       (e0ab517), no new gate
r15b   needs in EP's dedup (53cd62c)            -0.0 (eco)
r15c   r15b and the macro buffers' climb        -7.4 (eco)
r15d   gates on candidates, bitmap and the      +24.5        +27.9      +5.05       8.349 mW   50.8%
       references (cfda102)
r15e   the references as registers of their     +9.8
       own (4ed9944)
r15f   r15e and the repair hook at 10           +14.3                                          51.5%
r15g   r15e and the repair hook at 20           +24.5        +30.0      +6.6        8.675 mW   52.5%
r15h   sixteen gates on the survivor queue's    -33.7 (eco)
       slots, hook at 20 (not committed)
r15i   r15h with the hook at 15                 -25.8 (eco)
r15l   one gate on the survivor queue           +24.5        +33.5      +6.0        8.775 mW   53.0%
       (f55d057), hook at 20
r15m   r15l and the macro buffers' climb        +24.5        +33.3      +7.8        8.684 mW   52.5%
r15n   r15l with the hook from the clock tree   +24.5        +30.4      +7.7        8.235 mW
       on only (fa70e64)
r15o   r15n, no pin swaps or rebuilt logic in   +13.6
       the repair from the clock tree on
r15p   r15n, rebuilding few and small cones     -26.4 (eco)
       from the clock tree on
=====  =======================================  ===========  =========  ==========  =========  ========

Runs r15j and r15k put the macro buffers' climb on r15h and r15i and were
stopped after their global routes (-34.6 and -12.0 ps). The clock check read
an insertion of 302.2 ps and a skew of 40.6 ps on r15l, and 292.6 and 69.2 ps
on r15m, whose macro pins lead the registers; hold buffers were 518 and 465.

Cause
-----

The wide lanes add about 21,000 cells (99,490 in the netlist of f55d057), and
their worst paths run from the capture banks and program copies through the
lanes and the backreference tests into the merge, and from EP's registers
into the survivor queue. The flow's repair weighs each step's slack against
its area, and without a setting it stopped near +10 ps at SS with a third of
the core free (run r15e). Only run r15d reached the setup guard without the
hook, and r15e, whose netlist differs from r15d's only in the names of one
register bank (the references' halves), ended 15 ps lower: the placement
follows the instances' names. The hook at 20 met setup and hold in every run
that used it on RTL without the slot gates, with 5 to 8 ps to spare at
sign-off, but its area added 0.3 to 0.4 mW of combinational power:

=====  ================  ==============  ===========  =========
Run    Combinational     Sequential      Clock tree   Leakage
=====  ================  ==============  ===========  =========
r15d   4.773 mW          1.667 mW        1.910 mW     1.767 mW
r15g   5.121 mW          1.669 mW        1.886 mW     1.790 mW
r15l   5.320 mW          1.581 mW        1.874 mW     1.837 mW
=====  ================  ==============  ===========  =========

The gate on the survivor queue took 0.09 mW from the registers (r15l against
r15g) but its layout took more from the logic. The sixteen gates on the
queue's slots moved the clock tree, so that the capture banks' clock trailed
the outcome registers by 65 ps (r15h). The workload itself runs 5% faster
than in release 1.4 (38,249 against 40,251 cycles) for about the same
energy, which raises its power by as much.

Run r15d met every guard of the layout: setup +27.9 ps, hold +5.05 ps, power
8.349 mW, the clock check (insertion 284.0 ps, skew 41.6 ps) and the
floorplan check (50.8% routed). Its RTL holds the references' halves in one
array written from two gated blocks, which the sign-off's mutants check reads
as a memory that its prover cannot model, so that four mutants of its draw
were neither proved nor set aside and the check failed at 80% of the 30
drawn. Writing the halves as registers of their own (4ed9944) mends the check
(96.7% and 100% with ``wide_cut.vec``) but gives another layout.

Runs r15f to r15m read the hook in every stage. In them the global placement
held 49.3% of the core, past the floorplan check's window of 47 to 49%, so
the flow now reads the hook only from the clock tree on, which keeps the
global placement of the same netlist at 48.4%.

Run r15n
--------

Run r15n is ``make final FLOW=build/flow_n FLOW_THREADS=7`` on d1fd3ae, with
the hook read from the clock tree on. The eco stage reported +26.6 ps at SS
and the leakage stage, which swapped 45,209 cells to higher thresholds and
took the slow corner's leakage from 2.075 to 1.734 mW, ended at +24.5 ps.
``signoff run signoff/rxe_engine.toml --only slack,power`` on its final
layout read setup +30.4 ps at SS, hold +7.7 ps at FF and 58.076 mW, of which
49.841 mW in the macros, so 8.235 mW for the block. The design area, read
from its DEF, is 24,097 um2 and the cell area 16,025.5 um2 (7,903.1 um2 of it
in the macros and 168.5 um2 in taps). The same flow at eight threads, in
another folder, gave the same eco-stage figures.

Placement without the hook gives the repair after the tree a netlist with
fewer rebuffered and remapped cells. Against release 1.4 (from the sign-off's
instance power of run r15l, ``scripts/power_breakdown.py``), the excess of
the hooked runs lay nearly all in cells that the repair adds: its buffers
went from 7,112 to 19,665 cells and from 1.22 to 2.17 mW, and its remapped
gates from 3,935 to 21,017 cells and from 0.20 to 0.91 mW, spread over about
7,000 nets with none standing out.

Tried and not adopted, each on run r15n's databases:

- power recovery in the global-route stage (``repair_timing -recover_power
  100``): the repair undid its own swaps where they cost slack and left the
  figures unchanged;
- letting the repair spend slack for area in the hook: the global route came
  out larger (24,266 against 24,096 um2), and the run was stopped there;
- a second leakage pass with finer steps on the eco database: slow-corner
  leakage 1.734 to 1.702 mW, 0.03 mW, too little for another stage.

Runs r15o and r15p came from the first clean-checkout sign-off of release
1.5 (run record "Release 1.5"), whose equivalence check left 27 registers of
the merge's queue and the capture unit's write fields undecided. Both asked
the repair after the tree, through the hook, for logic that a prover takes
more easily, each as the full flow at four threads beside the sign-off: r15o
with no pin swaps and no rebuilt logic, r15p with rebuilding kept to few and
small cones. Run r15o's eco stage ended at +14.1 ps and its leakage stage at
+13.6 ps. Run r15p's global route ended at +19.8 ps and its eco stage at
-26.4 ps, and its leakage stage stopped on its guard. Neither was taken
further. The equivalence check was given four times its time-outs instead,
which proved every register of the release checkout's netlist, whose flow
figures are those of run r15n.

The router's power report on a port-level VCD of the workload (38,249
cycles) ran in 80 s; it was not taken further, since the sign-off's power
check is the figure that the goal reads.

What was not run
----------------

Of the wide-lanes layouts only run r15n's flow went through the whole
sign-off, the own checks of ``make signoff`` and the hand-off, in the clean
checkouts of release 1.5 (run record "Release 1.5"). DRC, LVS, the drop and
the electrical checks of runs r15a to r15m were not read. The hook was tried at 10, 15 and 20
only, and the leakage stage's guard of 25 ps was not changed.
