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
replay unit's causes together, and the change leaves that path as it is. A new
register, ``u_merge.replay_limit``, holds the replay unit's causes alone (a
``BACKREF`` past the history and a second empty backreference), taken in the
same cycle, and ``u_merge.replay_tag`` the step of the cause. The
capture-vector timeout enters the sequencer apart from ``unverified`` and
still ends the window as *unverified*.

A later step can start on the first words of a list while the step before is
still writing it, so a replay cause of step k + 1 can reach the sequencer
before the list limit of step k. Such a cause, of the step whose list is still
open, does not end the window at once. The sequencer waits for that list to
close and ends the window then, unless the list limit comes first.

=====================================  ==============================================
Register                               Next state
=====================================  ==============================================
``u_merge.replay_limit``               the replay unit's causes, cleared by a flush
``u_merge.replay_tag``                 the step parity of that cause
``u_sequencer.list_limit_seen``        set in RUN by ``unverified`` with no replay
                                       cause, or with the list past its limit
``u_sequencer.replay_pending``         a replay cause waits for its list to close
``u_sequencer.pending_close``          that list has closed, which ends the window
``u_sequencer.close_over``             a list closed with more than 128 threads
=====================================  ==============================================

The sequencer gives 8'h07 in place of 8'h02 when ``list_limit_seen`` is set.
Where one step meets both causes, the status is that of the cause that reaches
the sequencer first, and 8'h07 where both come in one cycle, since the list's
count is then past the limit. The interface allows either. Besides the new registers, the ECO changes the
next state of the sequencer's ``flush`` (the window end) and of the status
bits 0 and 2 of the formatter's pending, skid and result registers.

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
   built as a gate on that register, and one that differs from an old end
   point's net in one input of its driver is built as a copy of that driver.
   Only the gates between the end points and the twins are copied. Registers
   that a proof found changed where the patterns saw no change stand in
   ``changed.txt``, and their logic below the new registers is copied without
   twins. The sign-off's equivalence check proves the result.
3. ``flow/eco_patch.tcl`` works on release 1.2's final database: the new
   cells are created (flip-flops as their scan twins), the changed end points
   are reconnected, gates left without loads are removed back to the first
   net that still has one, and the new cells are placed at their drivers and
   loads, a copy of a start gate beside that gate. A new load farther than
   10 um from the driver of a start net is fed by a buffer beside the driver.
   The new cells are legalized with every start cell locked.
4. Each new flip-flop takes the clock leaf, scan enable and chain place of the
   nearest scan flip-flop of its clock, going just ahead of it in its chain.
   The chains, about 1,400 flip-flops each, stay within 10% of each other,
   which the scan check traces on the ECO netlist.
5. Every net with a new or lost pin loses its wires and is routed again by an
   incremental global route and a detailed route. A repair round follows only
   where a margin misses, with every start cell marked dont_touch, so that
   only the patch and the buffers on its nets change. Fill, the final views
   and the GDS follow.

The sign-off configuration of the ECO (``signoff/rxe_engine_eco.toml``) takes
the patched copy as its design and bench, the resynthesized netlist as
``files.synth``, and release 1.2's final layout as the start of its
``[frozen]`` table, which keeps ports, pins, pin order, outline, placement and
the clock tree, with the removed gates and the new flip-flops named under
``except``.
