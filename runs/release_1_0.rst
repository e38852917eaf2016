Release 1.0
===========

Release 1.0 is commit 44da6f9 on the main branch. Its layout is the one that
``make signoff SIGNOFF_FLAGS=--record`` built from a clean clone of commit
1184efc (``signoff_backref.rst``). Between the two commits only documents,
run records, the layout picture, the clock check's list of clocks and its
test changed; no input of synthesis or layout did, so the build was copied
into a clean clone of 44da6f9 and not rebuilt. There ``make handoff``, ``make
handoff-check`` and ``make checks-abstract`` passed (``handoff_read_back.rst``),
and ``signoff run signoff/rxe_engine.toml --release`` judged the block with
the release bars. The record was not written again, since a release run only
compares its figures with it.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  size         2 of 2 items passed, 91 s
   PASS  bench        16 of 16 items passed, 118 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 148 s
   PASS  placement    4 of 4 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 245 s
   PASS  grid         7 of 7 items passed, 258 s
   PASS  crossings    5 of 5 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 775 s
   PASS  lvs          7 of 7 items passed, 981 s
   PASS  electrical   13 of 13 items passed, 1319 s
   PASS  parasitics   3 of 3 items passed, 1334 s
   PASS  slack        36 of 36 items passed, 1338 s
   PASS  corners      11 of 11 items passed, 1338 s
   PASS  power        4 of 4 items passed, 2286 s
   PASS  macros       15 of 15 items passed, 2508 s
   PASS  gatesim      24 of 24 items passed, 2515 s
   PASS  ir           2 of 2 items passed, 2815 s
   PASS  routing      6 of 6 items passed, 2890 s
   PASS  rtl          6 of 6 items passed, 2961 s
   PASS  exceptions   3 of 3 items passed, 3093 s
   PASS  constrained  19 of 19 items passed, 3093 s
   PASS  clocks       16 of 16 items passed, 3094 s
   PASS  drc          3 of 3 items passed, 3095 s
   PASS  sdc          23 of 23 items passed, 3095 s
   PASS  mutants      2 of 2 items passed, 3191 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        2 of 3 items passed, 0 s
           fail bench_step_cost_ratio_backref: 1.211 (at most 1.05) [open: ...]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rxe_engine (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict is SIGNOFF FAIL: 28 checks passed, the lock and the record
included, and the only failure is the goal on ``step_cost_ratio_backref``,
1.211 against 1.05. The release bars fail an open item, and this one stands
in ``signoff/pending`` after three designs of the backreference path
(``backref_throughput.rst``). Release 1.0 is therefore made with it listed,
and the block is not signed off at that target. Every other figure equals
that of the ``make signoff`` run, whose record this run matched.

Left open in this release:

- ``step_cost_ratio_backref`` 1.2110 against 1.05.
- The SRAM macros have typical views only, so timing through them, their
  power and the drop are estimates.
- The drop rests on 16 um bump pads over the M7 straps.
- The timing views are up to 8.5 ps pessimistic at ports that feed several
  registers, cover func mode only, and the abstract has not met a chip
  router.
- One mutant that only slows the engine survives the bench.
