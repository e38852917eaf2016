List-limit ECO
==============

From release 1.3 a window whose next list would hold more than 128 threads ends
with status *list limit* (8'h07) in place of *unverified* (8'h02), as the
document Pohutukawa-RXE interface (Results) states. The change is applied as an
ECO on release 1.2's routed database, whose RTL, model, testbench and vector
files stay frozen in the main tree.

Patches
-------

``make eco-src`` copies ``rtl/``, ``model/``, ``tb/`` and the vector files into
``build/eco/list_limit/src`` and applies the patches of this folder in name
order. The copy's design description, written by ``scripts/eco_design.py``,
names the patched files and passes ``+cases=`` to every bench run, so that the
bench reads the copy's vector files.

==================  ==========================================================
Patch               Change
==================  ==========================================================
``rtl.patch``       status 8'h07, the new registers below
``model.patch``     the reference model's outcome for the list limit
``tb.patch``        the testbench reads ``+cases=`` and the either-status mark
``cases.patch``     vector files written by the patched model
==================  ==========================================================

RTL change
----------

The ordered merge already raises ``unverified`` for the list limit and for the
replay unit's causes together. A new register, ``u_merge.replay_limit``,
holds the replay unit's causes alone, taken in the same cycle. The sequencer
sets a new register, ``u_sequencer.list_limit_seen``, when ``unverified``
rises without ``replay_limit``, and gives 8'h07 in place of 8'h02 when it is
set. Where one cycle raises both causes the status is 8'h02, one of the two
that the interface allows. Window ends, flushes, resets and the result path
keep their timing, since no existing flip-flop changes its next state other
than the status bits 0 and 2 of the formatter's pending and skid registers.

=====================================  ==============================================
Register                               Next state
=====================================  ==============================================
``u_merge.replay_limit``               the replay unit's causes, cleared by a flush
``u_sequencer.list_limit_seen``        set in RUN by ``unverified`` alone, cleared
                                       when a window is taken
=====================================  ==============================================

ECO plan
--------

1. The patched RTL is synthesized with the release's settings
   (``make eco-synth``).
2. ``scripts/eco_cone.py`` simulates the release's final netlist and the new
   netlist on 65,536 random patterns, every register, macro output and input
   port taking the same values in both and the scan enable held at 0. An end
   point whose values differ, or that only the new netlist has, is changed.
   Its new logic is walked back until a net has a twin, an old net with the
   same values; a net that one new register selects between two old nets is
   built as a gate on that register. Only the gates between the end points and
   the twins are copied. The sign-off's equivalence check proves the result.
3. ``flow/eco_patch.tcl`` works on release 1.2's final database: the new
   cells are created (flip-flops as their scan twins), the changed end points
   are reconnected, gates left without loads are removed back to the first
   net that still has one, and the new cells are placed at their drivers and
   loads and legalized with every start cell locked.
4. Each new flip-flop takes the clock leaf, scan enable and chain place of the
   nearest scan flip-flop of its clock, going just ahead of it in its chain, so
   the chains grow by one each at most and stay within 10% of each other.
5. Every net with a new or lost pin loses its wires and is routed again by an
   incremental global route and a detailed route. A repair round follows only
   where a margin misses, with every start cell marked dont_touch, so that
   only the patch and the buffers on its nets change. Fill, the final views
   and the GDS follow.

The sign-off configuration of the ECO (``signoff/rxe_engine_eco.toml``) takes
the patched copy as its design and bench, the resynthesized netlist as
``files.synth``, and release 1.2's final database as the start of its
``[frozen]`` table, which keeps ports, pins, pin order, outline, placement and
the clock tree, with the removed gates and the new flip-flops named under
``except``.
