Pohutukawa-RXE specification
============================

Pohutukawa-RXE is one regular-expression verification engine of the sixteen
that sit behind the SmartNIC's multi-pattern prefilter. The prefilter sends a
candidate window of a packet and the number of a rule. The engine runs the
rule's program over the window with leftmost-first semantics, including greedy
and lazy quantifiers and backreferences, and returns a match flag and sixteen
capture offsets. The block is ``rxe_engine``, built flat on ASAP7 with the
metal stack cut at M7 and closed at 800 MHz on the core clock.

The ports, formats and the outcome of every case that is visible outside are
given in the interface manual (Pohutukawa-RXE interface). This document gives
the inside: the units, the pipeline, the memories, clocks and resets, test,
the floorplan and power grid, and the derivation of the main sizes and margins.

Units
-----

=========================  ====================================================
Module                     Function
=========================  ====================================================
``rxe_payload_fifo``       8 entries of 89 bits, Gray pointers, write side on
                           ``clk_pb``
``rxe_window_reader``      beats to bytes, tag pairing, length checks, drain,
                           time-out after a reset
``rxe_desc_decoder``       candidate and configuration decode, rule table,
                           configuration only while the engine is idle
``rxe_sequencer``          window and byte control, restart thread, match
                           cut-off, window end
``rxe_step_lane`` (4)      fetch, decode, byte test, successors
``rxe_thread_list``        list addressing, whole-word reads with forwarding,
                           list swap
``rxe_ordered_merge``      epsilon table, expansion, dedup bitmaps, survivor and
                           packed-word queues, packing, tail word
``rxe_capture_unit``       four capture banks, allocator, copy-on-write
                           crossbar, bank scheduling
``rxe_replay_unit``        128-byte history, four compare ports
``rxe_result_formatter``   result read, output register and skid buffer
=========================  ====================================================

The SRAMs, clock gates and synchronizers stand behind the wrappers
``rxe_sram_program``, ``rxe_sram_list``, ``rxe_sram_capture``,
``rxe_clock_gate``, ``rxe_sync_cell`` and ``rxe_reset_sync``.

The lane count is the top-level parameter ``LANES``. It is 4: the list word
holds four threads, and a three-lane engine could not step a word within the
six-stage step.

Memories
--------

=========  ======================  ==============  ============================
Instances  Macro                   Size (um)       Use
=========  ======================  ==============  ============================
4          ``fakeram7_128x64``     16.72 x 21.60   program copy of each lane
1          ``fakeregfile_64x64``   8.36 x 28.00    current and next thread list
4          ``fakeram7_64x256``     33.25 x 46.80   capture vectors, 64 per bank
=========  ======================  ==============  ============================

The kit ships no usable behavioural model of these macros, so the project has
its own in ``sim/``, with the pins of the macros' abstracts. Every pin lies on
M4 at the macro's left edge.

.. include:: plan/model.rst

.. include:: plan/core.rst

.. include:: plan/ingress.rst

.. include:: plan/timing.rst

.. include:: plan/power.rst

.. include:: plan/floorplan.rst
