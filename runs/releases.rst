Releases
========

A release is a commit of the main branch. The chip team takes the branch, so
a release is named by its commit and carries no tag.

=======  =======  ==============================  ====================================================
Version  Commit   Verdict of the release run      Open items
=======  =======  ==============================  ====================================================
1.0      44da6f9  SIGNOFF FAIL, 28 passed, only   ``step_cost_ratio_backref`` 1.2110 against 1.05;
                  the listed goal failed          starting utilization 55.9% against 48%; SRAM views
                                                  typical only; drop assumes 16 um bump pads; views
                                                  up to 8.5 ps pessimistic, func mode only; mutant 28
                                                  survives (``release_1_0.rst``)
1.1      ca98e34  SIGNOFF FAIL, 28 passed, only   ``step_cost_ratio_backref`` 1.2110 against 1.05; SRAM
                  the listed goal failed          views typical only; drop assumes 16 um bump pads;
                                                  views func mode only, within 1.92 ps of the limit
                                                  of 2 ps (``release_1_1.rst``)
1.2      31c9952  SIGNOFF FAIL, 28 passed, only   ``step_cost_ratio_backref`` 1.2110 against 1.05;
                  the two listed goals failed     block power without macros 9.442 mW against 9.3;
                                                  SRAM views typical only; drop assumes 16 um bump
                                                  pads; views func mode only (``release_1_2.rst``)
1.3      ec10d1c  SIGNOFF FAIL, 29 passed, only   ``step_cost_ratio_backref`` 1.2110 against 1.05;
                  the two listed goals failed     block power without macros 9.453 mW against 9.3;
                                                  three targeted ECO mutants survive, argued; SRAM
                                                  views typical only; drop assumes 16 um bump pads;
                                                  views func mode only (``release_1_3.rst``)
1.4      d247db2  SIGNOFF FAIL, 28 passed, only   ``step_cost_ratio_backref`` 1.2110 against 1.05;
                  the listed goal failed          read-back of the slow view's ``res_ready`` hold
                                                  3.27 ps off; ``clk_core`` skew 46.4 ps over the
                                                  specification's target of 30 ps; three targeted
                                                  list-limit mutants survive, argued; SRAM views
                                                  typical only; drop assumes 16 um bump pads; views
                                                  func mode only (``release_1_4.rst``)
1.5      0d278a5  SIGNOFF FAIL, 28 passed, only   die area 48,477 um2 against 44,000 um2 (outline
                  the listed goal failed          sized again at 48% for the wide lanes); RTL check
                                                  takes 889 renamed bits as retimed; three targeted
                                                  list-limit mutants survive, argued; SRAM views
                                                  typical only; drop assumes 16 um bump pads; views
                                                  func mode only (``release_1_5.rst``)
1.6      0777765  not run; the clean checkout's   102,840 cells against the ceiling of 100,000;
                  ``make signoff`` gave SIGNOFF   cell area 17,443 um2 against the guard of 16,800;
                  FAIL, 26 passed: the listed     die area 50,327 um2 against 44,000 um2; block
                  size and goal items and the     power 8.552 mW against the guard of 8.5 mW;
                  block's power, not then         read-back of ``res_ready`` up to 7.67 ps off; RTL
                  listed                          check takes 889 renamed bits as retimed; SRAM
                                                  views typical only; drop assumes 16 um bump pads;
                                                  views func mode only (``release_1_6.rst``)
1.7      fff1056  SIGNOFF FAIL, 28 passed, only   die area 50,327 um2 against 44,000 um2;
                  the listed goal failed; the     ``clk_core`` insertion 315.3 ps over the
                  clean checkout's ``make         specification's tree target of 300 ps; RTL check
                  signoff`` gave SIGNOFF OPEN     takes 889 renamed bits as retimed; SRAM views
                                                  typical only; drop assumes 16 um bump pads; views
                                                  func mode only (``release_1_7.rst``)
1.8      6088e4e  SIGNOFF FAIL, 28 passed, only   die area 50,327 um2 against 44,000 um2; forking
                  the listed goal failed; the     lists at backreference-live addresses 1.98 times
                  clean checkout's ``make         the cost formula; ``clk_core`` insertion 301.5 ps
                  signoff`` gave SIGNOFF OPEN     over the specification's tree target of 300 ps;
                                                  SRAM views typical only; drop assumes 16 um bump
                                                  pads; views func mode only (``release_1_8.rst``)
1.9      5e89a91  not run; the clean checkout's   die area 50,327 um2 against 44,000 um2; forking
                  ``make signoff`` gave SIGNOFF   lists at live addresses of several vectors 1.40
                  OPEN, 27 passed, only the       to 1.84 times the cost formula; five surviving
                  listed goal open                mutants in the merge; ``clk_core`` insertion
                                                  302.6 ps over the tree target of 300 ps; SRAM
                                                  views typical only; drop assumes 16 um bump
                                                  pads; views func mode only (``release_1_9.rst``)
=======  =======  ==============================  ====================================================

Rebuilds
--------

Release 1.3 is release 1.2's layout with the list-limit ECO, whose patches
stood in ``eco/list_limit/`` and whose sign-off configuration was
``signoff/rxe_engine_eco.toml``. Both left the main branch when the change was
folded into the RTL for the next spin. A checkout of ec10d1c, with the locked
limits copied beside it and an empty build folder, rebuilds it with ``make
signoff``: the release 1.2 layout from the RTL, the ECO stage on its final
database into ``build/eco/list_limit/final/``, and both sign-offs.

On 2026-12-21, after release 1.2, a clean clone of release 1.1's commit
ca98e34 with an empty build folder ran ``make final FLOW_THREADS=8`` from the
RTL to GDS in 3 min 18 s. Its final DEF holds 749,572 components with 4,639
hold buffers (counted by ``scripts/hold_count.py`` of the main branch), the
count of run r06, release 1.1's layout. Only that count was compared; the
sign-off of the rebuild was not run.
