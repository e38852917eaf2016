Design review
=============

The plan was reviewed twice before the RTL was written, and its backreference
path twice more, before each of the two redesigns that changed its structure. Each review worked from the
requirements and the plan alone. The
first review worked concrete cases through the data path, the limits and the
budgets. The second review read the revised plan for the same kinds of fault.
Every finding below held for the plan as it then stood, and each has a test or
a run. Run names are those of the testbench (see Verification) and of the
implementation records in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Unanchored ``ax|by|cz|dw|ev`` on "aby": the next byte read a half
       filled list word and lost the ``b`` thread, and packing across a word
       boundary needed two writes in one cycle.
     - serious
     - The merge keeps the tail word in a register and writes whole words. A
       read takes a whole word or a closed list, with the word being written
       and the tail word forwarded.
     - run ``directed``, run ``random``
   * - R2
     - ``x[^\n]{0,30}y`` on 256 bytes of "x" cost 16 cycles a byte against 8;
       the seven-way method pattern and ``^\w+=`` cost 7 to 9 against 6.
     - serious
     - Dedup in EP with forwarding, survivor and packed-word queues, flattened
       closures expanded in one cycle, and the restart closure held in flops
       and packed into the last group.
     - run ``workload`` (``step_cost_ratio`` at most 1.05)
   * - R3
     - Unanchored ``([a-z]+)=\1`` on "ab=ab" and ``(\w+) \1`` on "the the"
       ended unverified, because dedup by address alone dropped the restart
       thread.
     - serious
     - At a live address a thread is dropped only when its capture vector
       equals that of the thread already there. Unverified only past 128
       threads.
     - runs ``directed`` and ``backref``
   * - R4
     - ``^([a-z]+)-\1`` on "ab-ab" compared every step with the group's first
       byte; ``(a*)b\1c`` on "bc" could not pass the empty group; the vector
       arrived a stage after the compare.
     - serious
     - Slot 15 holds the backreference's start, the compare runs in EP against
       the history at start plus progress, an empty group passes at once, an
       unset group fails, and the history sits in the channel.
     - runs ``directed`` and ``backref`` (history boundary at 128 and 129
       bytes)
   * - R5
     - ``rst_pb_n`` alone while the FIFO held packets 5 to 7 paired
       descriptor 6 with packet 8.
     - serious
     - ``pay_tuser`` carries the tag's low bits and the reader pairs by tag,
       dropping older packets and aborting the head on a newer one.
     - runs ``reset_core`` and ``reset_pb``
   * - R6
     - A reset copy that released late let a Gray pointer jump by several bits
       into a running domain.
     - serious
     - Both FIFO sides are reset together, stop first and clear their
       pointers only later.
     - runs ``reset_core`` and ``reset_pb``, sign-off ``crossings``
   * - R7
     - The throughput figure charged payload drains to the engine.
     - serious
     - The workload's windows run to their last byte, and the figure counts
       every list read, the end-of-window read included.
     - run ``workload``
   * - M1
     - Three lanes cannot keep four-thread list words within six stages.
     - minor
     - ``LANES`` stays 4 unless the first synthesis says otherwise.
     - the first-synthesis record in ``runs/``
   * - M2
     - Ready and valid outputs could accept or present a transfer at the first
       edge of reset.
     - minor
     - Port handshakes follow the same synchronized reset copy as the logic
       behind them.
     - runs ``reset_core`` and ``reset_pb`` (handshake checks)
   * - M3
     - An offset of 65535 reads as unset, and larger sums wrap.
     - minor
     - A window that ends past 65534 ends with status bad range.
     - run ``directed``
   * - M4
     - A cyclic epsilon graph from a bad configuration could hang the merge.
     - minor
     - Closures are flat and end at a last flag or at address 127.
     - run ``directed``
   * - M5
     - A result waiting in egress could lose its capture vector to the next
       window's first save.
     - minor
     - A waiting result holds its vector until the formatter has read it.
     - run ``backpressure``
   * - M6
     - The bank and program columns were narrower than the macros with their
       halos.
     - minor
     - Region widths include 2 um halos.
     - the floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``(a*)(?:\1)*b`` on "b": the empty backreference passed to its own
       loop's closure again and again, so the engine hung instead of matching
       0 to 1.
     - serious
     - An empty backreference is resolved when its closure is expanded. Its
       target's closure replaces it once, a backreference already passed is
       skipped, and a second empty one ends the window unverified.
     - run ``directed``
   * - S2
     - 48 instructions that fork on a run of "a" grew lists of 16, 32 and 64
       threads whose steps overlapped, and the survivor backlog reached 23
       words against 17.
     - serious
     - The lanes hold whenever the survivor queue cannot take a group's
       largest survivor count.
     - run ``fork``
   * - S3
     - An asynchronously asserted reset copy gated ``pay_tready`` at an
       arbitrary point of the packet buffer's cycle.
     - serious
     - Every reset copy asserts and releases on its own domain's clock, and
       logic and port gating use the same copy.
     - runs ``reset_core`` and ``reset_pb``, sign-off ``crossings``
   * - S4
     - After a reset of one domain, a descriptor whose packet had been cleared
       from the FIFO waited for ever.
     - serious
     - After a reset, and until a packet is paired, a head candidate that sees
       no beat for 1024 core cycles ends aborted.
     - runs ``reset_core`` and ``reset_pb``
   * - S5
     - Survivors waiting between EP and DP were in neither the bitmap nor the
       forwarded marks, so a list could hold one address twice.
     - serious
     - A survivor is marked in the next list's bitmap when it enters the
       queue.
     - runs ``random`` and ``fork``
   * - S6
     - ``desc_ready``, ``pay_tready`` and ``res_ready`` had no port budget.
     - minor
     - The functional constraints give them external delays, derived in the
       timing chapter, and the specification's locked limits now hold the same budgets.
     - sign-off ``sdc`` and ``slack``

Review of the backreference path
--------------------------------

The third review read the specification and the change of the core chapter
that lets DP check four live entries a cycle and EP test backreferences in
one cycle (``runs/backref_throughput.rst``), before the RTL changed. Its
findings were folded into the chapter before the change.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1-1
     - A lane with vector 0 issues no read, so in the first EP cycle its
       empty-group test could read the previous thread's vector.
     - serious
     - Vector 0 takes all ones in the first EP cycle, for the ``BACKREF``
       test and the empty-group tests.
     - run ``backref`` (a vector-0 thread behind a set and empty group, in
       each lane)
   * - B1-2
     - A ``BACKREF`` lane hidden by an earlier lane's ``MATCH`` could still
       raise *unverified*.
     - serious
     - Only a lane that passes its first chunk, in a slot not killed, is
       tested. The frozen RTL fails this case.
     - run ``backref`` (``MATCH`` in lane 0, ``BACKREF`` 129 bytes back in
       lane 1)
   * - B1-3
     - The walker's test had no stated source of slots.
     - minor
     - The walker reads the lane's capture-data register, or all ones, with
       the instruction's and both entries' saves.
     - runs ``directed`` and ``backref`` (second empty backreference)
   * - B1-4
     - The order of the unset, order and history tests was lost, so 16-bit
       wrap-around could raise *unverified* where the thread fails.
     - minor
     - The chapter gives the order: unset, s after b, history, byte, end.
     - run ``backref`` (s unset, e unset, s after b)
   * - B1-5
     - The EP budget named only registers as starting points, and the test's
       registers could have been placed with the lanes.
     - minor
     - The test starts at the banks' read data and ends in the merge.
     - placement timing, ``runs/backref_throughput.rst``
   * - B1-6
     - Neither new path had been timed.
     - serious
     - Timing at placement and sign-off of the changed RTL.
     - ``runs/backref_throughput.rst``, sign-off ``slack``
   * - B1-7
     - Size, floorplan and power were not updated.
     - minor
     - New synthesis, starting utilization in the frozen outline.
     - the floorplan check, sign-off ``size`` and ``ir``
   * - B1-8
     - A step whose last chunk pays the EP cycle costs W + 5, 7 for two
       words.
     - minor
     - The chapter states it, and the bench measures the figure.
     - run ``backref`` (``step_cost_ratio_backref``)
   * - B1-9
     - The queue and hold tables missed the pending pairs.
     - note
     - Tables completed.
     - none (text)
   * - B1-10
     - Pairs of the close cycle, or a zeroed table, could drop a thread of
       the next list.
     - minor
     - The close makes nothing pending, discards its write and clears the
       valid bits.
     - run ``directed`` (a staying ``BACKREF``, a live pair at address 0
       with vector 0 across a close)
   * - B1-11
     - Nothing cleared the table at an early window end.
     - minor
     - A flush clears it like a close.
     - run ``errors`` (windows after a list-limit end)
   * - B1-12
     - The pending write under a DP hold was undefined.
     - minor
     - A pending pair carries its bank and index and is written once in the
       next cycle.
     - run ``backpressure`` (``dedup_held.vec``)
   * - B1-13
     - The list limit and a kept 129th pair were not stated.
     - note
     - The limit counts entries kept after the drops, and a pair past the
       128th is not written.
     - run ``directed`` (lists of 128 live threads meeting duplicates)
   * - B1-14
     - Wording of the three dedup tests.
     - note
     - Reworded.
     - none (text)
   * - B1-15
     - "No cheaper structure is exact" was stated without support.
     - note
     - Stated as the structures considered.
     - none (text)
   * - B1-16
     - With s = b the compare needs the step's own byte.
     - note
     - The compare takes the step's byte when s = b, as the RTL did already.
     - run ``backref`` (s = b with a different byte 128 back)

Review of the capture read in IF
--------------------------------

The fourth review read the specification and the change of the core chapter
that reads each thread's capture vector when it leaves IF and runs the
backreference and empty-group tests in EX, before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C3-1
     - The text no longer loaded all ones for vector 0, so a vector-0 thread
       with a save would copy the previous thread's vector.
     - serious
     - Vector 0 loads all ones into the early register, and the
       capture-data register follows it.
     - run ``directed`` (a vector-0 thread with a save behind a thread with
       a vector, in each lane)
   * - C3-2
     - Byte p - 1 was forwarded whenever the compared position was p - 1,
       which compares the step's byte with itself in later words of a list.
     - serious
     - The byte is forwarded only while EP's last chunk belongs to the step
       before.
     - run ``backref`` (``(.)\1`` and alike behind lists of 28 threads, the
       ``BACKREF`` thread in the first to third word)
   * - C3-3
     - The register timing holds only if copy writes are never held.
     - minor
     - Copy writes come exactly one cycle after placement and are never
       held.
     - run ``directed`` (saving threads doubling every byte, closes that
       flush a tail word behind a whole word); the queue never reaches the
       hold, which the specification's rules leave unreachable
   * - C3-4
     - Whether the program map is reset was not stated, and the read
       condition left out the entry's valid bit.
     - minor
     - The map is not reset, like the program copies, and a read needs a
       valid entry, a set map bit and a pointer other than 0.
     - run ``config`` (``config_kept.vec``: windows over a program kept
       through a reset)
   * - C3-5
     - Killed slots and the end-of-window read still read vectors.
     - minor
     - Killed lanes and the end-of-window read make no read.
     - run ``directed`` (results only; the cycles saved are not measured)
   * - C3-6
     - The path from the list's read data to the capture banks was not
       budgeted.
     - minor
     - IF reads in every cycle that it holds a thread and keeps the read of
       the advancing cycle, so the advance never reaches the banks, and the
       map sits beside the lanes.
     - placement and sign-off ``slack``
   * - C3-7
     - The empty-group tests lengthen the lanes' walk in EX, with no budget.
     - minor
     - The tests are computed for every group ahead of the walk.
     - placement and sign-off ``slack``
   * - C3-8
     - The order of the bank's users was incomplete.
     - note
     - One order: DP write, urgent formatter read, EX reads, IF reads,
       formatter read.
     - run ``backpressure``
   * - C3-9
     - Wording, and where the new registers are placed.
     - note
     - Reworded; the registers sit in the capture unit.
     - none (text)

List-limit ECO review
---------------------

The change of release 1.3 and its ECO plan (the ECO's own document, List-limit
ECO) were reviewed from the document Pohutukawa-RXE interface and that plan
alone, before the ECO layout was signed off. The review saw neither the RTL
patch nor the bench. Each finding is answered by a change, by a statement of
what the RTL already does, or by a listed miss.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A capture-vector timeout alone could set ``list_limit_seen`` and read
       8'h07, if the timeout reached the merge's ``unverified``.
     - serious
     - None needed. The timeout enters the sequencer apart from
       ``unverified``, so ``list_limit_seen`` never sees it. The ECO's
       document now names the path.
     - ``full_banks``: windows of 127 bytes reach the time-out alone and
       must read 8'h02
   * - E2
     - The causes are paired by cycle, not by byte step. A list limit at
       byte k and a history limit at byte k + 1 that reach the sequencer in
       that order, or together, must give 8'h07.
     - serious
     - The bench showed the fault on the first ECO (8'h02 where 8'h07 is
       due): the list of step k closed past the limit in the cycle that a
       history limit of step k + 1 came. The sequencer now keeps a list that
       closes past the limit, and a replay cause of the step whose list is
       still open waits for that list to close.
     - run ``directed`` (``list_limit.vec``, tag 00001b and the windows
       where the replay cause comes early)
   * - E3
     - Stale ``replay_limit`` or ``list_limit_seen`` from an earlier window, a
       reset or a held result could name the next window's status.
     - serious
     - None needed. ``replay_limit`` is taken every cycle and read only in
       the cycle that ``unverified`` rises, and ``list_limit_seen`` is
       cleared when the sequencer takes a window, which it does only after
       the previous result has left.
     - runs ``directed`` and ``backpressure`` (``list_limit.vec``,
       ``list_limit_held.vec``)
   * - E4
     - Random patterns can miss a change behind a rare condition and pass a
       false twin.
     - minor
     - The equivalence proof of the first ECO layout found two such result
       bits. They stand in the ECO's list of proved changes, whose logic is
       copied without twins below the new registers.
     - sign-off ``equiv`` and ``rtl``
   * - E5
     - A sweep of every unloaded gate would remove spare, tie or kept cells.
     - minor
     - None needed. The sweep starts only from the nets that the reconnected
       pins left, and stops at any net that keeps a load.
     - sign-off ``frozen`` (the removed cells are exactly those named)
   * - E6
     - With fill in place and every start cell locked, no free site lies near
       the patch.
     - minor
     - The fill is removed before legalization and placed again after the
       route.
     - sign-off ``placement`` and ``drc``
   * - E7
     - A clock leaf behind a clock gate would leave a new register unclocked
       in some cycles.
     - serious
     - None needed. The neighbour is taken from the flip-flops on the same
       clock net in the new netlist, the ungated ``clk_core``. Resets are
       synchronous, in the data logic.
     - sign-off ``equiv`` (clocks) and ``clocks``
   * - E8
     - Both new flip-flops in one chain, or one ahead of the lockup latch,
       would unbalance the chains or break shift.
     - minor
     - A new flip-flop goes just ahead of a ``clk_core`` neighbour, so never
       ahead of the latch. The chains are traced and shifted on the ECO
       netlist, and the hand-off's chain file is written from it.
     - own check ``scan``
   * - E9
     - Wide start nets routed again, and new loads on them, slow start
       paths that repair cannot mend with start cells untouched.
     - minor
     - A new load farther than 10 um from a start net's driver is buffered
       beside the driver, and a copy of a start gate goes beside it.
     - sign-off ``slack`` in both modes and every corner
   * - E10
     - Exceptions by pattern in the ``[frozen]`` table would hide moves.
     - note
     - Every removed cell and new flip-flop is named, from the ECO stage's
       list of removed cells.
     - sign-off ``frozen``

Clock-gating review
-------------------

The clock gates of release 1.4 were reviewed from the specification (with its
chapter Power and clocking as first written) and the plan of the change alone,
before any RTL was written. The review saw neither the RTL nor a layout. The
slacks below are the flow's timing of the routed layouts (``make gate-slack``),
which reads about 10 ps below the sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Enables built from the EX pass decision (the merge's chunk and step
       fields and position flags, the sequencer's step registers, the lanes'
       closure registers, the match pointer) lose the gate's lead of 40 to
       80 ps against a path that had +31.6 ps.
     - high
     - Each enable is a named signal, so one gate can come out alone. In the
       first routed layout (run r12) the step fields' gate had +24.6 ps and
       was taken out. In run r13 the others had at least +31.0 ps: IF and EX
       slots 31.0, step value 36.7, match pointer 38.0, step index 40.4,
       empty 97.1, chunk 242.1, done 305.6, lane closures 784.4. The lanes'
       closure enable is a register output.
     - ``make gate-slack``, sign-off ``slack``
   * - G2
     - Enables behind the DP and EP dedup (tail words, CAM, word-queue
       entries, capture write fields) miss at SS.
     - high
     - Measured, not redesigned: tail +162.0, CAM +83.5, capture write fields
       +25.9 to +110.6, write position +25.1, word-queue entries +24.8 to
       +31.3 ps (run r13). These are the tightest enables of the block and are
       kept because the sign-off's worst setup covers them with +25 ps.
     - ``make gate-slack``, sign-off ``slack``
   * - G3
     - Enables from ``res_ready`` and the descriptor port miss, since a gate
       samples ahead of the mean arrival.
     - medium
     - None needed: formatter gates +88.3 ps or more, decoder queue entries
       +311.5, configuration word +327.8 ps (run r13).
     - ``make gate-slack``, sign-off ``slack``
   * - G4
     - The gate set moves with each synthesis when the drop rule sits at the
       guard.
     - medium
     - The set was decided once, on run r12, and synthesis runs with a pinned
       thread count, so a rebuild gives the same netlist. Only one placement
       was read, not three, and the flow's figures moved by up to 6 ps
       between runs r12 and r13 at the word-queue entries.
     - not covered beyond runs r12 and r13
   * - G5
     - One ``ICGx1`` cannot drive 256 to 288 flip-flops, so insertion rises
       and the guard figures contradict the Timing chapter's targets.
     - medium
     - The tree builder buffers below each gate as it did below the capture
       unit's 256-bit gates. The formatter's gates lead their flip-flops by
       about 175 ps and keep +88.3 ps at the enable (run r13). The Timing chapter's
       300 and 30 ps are targets; the clock check fails above 350 and 80 ps.
     - own check ``clock``, sign-off ``clocks``
   * - G6
     - More unshared clock path between gated and ungated branches takes
       the derate and brings paths under +25 ps.
     - medium
     - None beyond the guard: the sign-off's timing, with its own pessimism
       removal, gave +35.8 ps at SS on run r12.
     - sign-off ``slack``
   * - G7
     - Scan links and functional paths between gated and ungated branches
       miss hold at FF.
     - medium
     - The chains are ordered by clock leaf as before, and the hold repair
       works at its causes. Run r13 has 610 hold buffers, against 441 in
       release 1.3 and the guard of 2,300.
     - own checks ``hold`` and ``scan``, sign-off ``slack`` in shift
   * - G8
     - The path from ``scan_en`` to the gates' test enables is never timed.
     - low
     - Power and clocking states that ``scan_en`` is static in a mode and
       changes only with the clocks stopped.
     - stated, not timed
   * - G9
     - The capture write fields, gated so that they keep a stale value, are
       read elsewhere.
     - medium
     - Every reader was listed: the bank address, the references' marks and
       the allocator's compare read them only under ``write_en``, which
       follows the load; the write data is taken only under ``write_en``.
     - ``make lockstep`` (the fields differ from release 1.3 only in cycles
       without ``write_en``), bench ``banks``
   * - G10
     - Nothing checks the new RTL against release 1.3 at register level.
     - high
     - The lockstep check runs the bench with the RTL of 6765fa0 beside the
       new one and compares every register in every cycle; 23 lines name
       registers that may differ or have no counterpart, each with the
       reason that no reader sees it. A dropped write branch that the bench
       passes fails it.
     - ``make lockstep``, 12 of 12 runs, and its tests
   * - G11
     - Enables miss functional clears (tail flush, CAM clear, list totals)
       or take the wrong one of the reader's two resets.
     - medium
     - Every enable is the OR of the register's write branches. The
       candidate fields keep their value through a packet-buffer reset. The
       time-out count is cleared by it, as in release 1.3 (the review read
       the specification as holding it).
     - ``make lockstep`` on the reset runs
   * - G12
     - A shared gate over elements written one at a time clears the
       elements not written.
     - medium
     - The chapter states that such elements keep their value through the
       next-value logic; the CAM valid bits, the rule valid bits and the
       list totals are written so.
     - ``make lockstep`` on ``fork`` and ``banks``
   * - G13
     - The closure lengths miss a write when the gate opens on a registered
       copy of it.
     - low
     - The copy is set by every write at the epsilon addresses and held
       high by reset, so the lengths load after every write and after reset.
     - ``make lockstep`` on ``config`` and ``directed``
   * - G14
     - An x enable after reset gives an x gated clock.
     - medium
     - Enables come from reset-cleared state or ports. After reset the
       lockstep check compares every register, and the four-state runs of the
       RTL and netlist pass. No assertion on the gated clocks themselves was
       added.
     - own checks ``xprop`` and ``xprop-netlist``
   * - G15
     - The rule is not checkable: which clock, how a bank of elements
       holds, what the margin is, and the exemptions' figures.
     - medium
     - Defined in Power and clocking; the margin is in the Timing chapter.
       The gating-rule check holds the register-bank table of a layout to
       the rule and the gate count.
     - ``make gating-rule`` (fails on release 1.3's table)
   * - G16
     - Counts and tables disagree with the rest of the specification.
     - low
     - One gate table for the block, with the replay unit's row; the Ingress
       chapter points to it; the figures are named by their source.
     - ``make gating-rule`` (gate count against the netlist)
   * - G17
     - The power target is not planned gate by gate.
     - medium
     - The first routed layout was measured before any decision on the
       reserve: 7.445 mW on run r12 against 9.474 mW on run r11, with the
       same RTL but the gates, so the reserve banks were not needed.
     - sign-off ``power``, the register-bank table before and after

Wide-lanes review
-----------------

The lanes of five candidates a cycle (release 1.5) were reviewed from the
specification with its Engine core chapter as changed, and the interface
manual, before the RTL was written. The review saw neither the RTL nor a
layout, and its estimates of slack and area are its own.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The EX path from the program copies through the lanes' walk to the
       positions' ``empty`` bits gains the position selects in series, and
       had only 3 ps over the +25 ps guard at placement in release 1.4.
     - high
     - The empty-group tests run on the lane port's five outputs and are
       placed by the lane's shift after them; a candidate carries its
       entry's group, so no lookup by index follows the select; the port's
       rows need no adder and are found for both targets before the lane's
       pick. The first placement of the wide RTL had -472.5 ps on this path,
       the last +27.9 ps.
     - ``make place``, sign-off ``slack``
   * - W2
     - EP's path from the chunk registers to the survivor queue and the
       chunk-ready decision grow by two levels with 24 positions.
     - high
     - The prefix counts of EP (ranks, cut, copies, room) are built as a
       tree whose adders are only as wide as their sums. The path went from
       +2.7 to +28.0 ps at placement with that change.
     - ``make place``, sign-off ``slack``
   * - W3
     - A cause of *unverified* raised by step p can end the window before DP
       has taken step p - 1's 129th entry, giving 8'h02 where the model gives
       8'h07.
     - high
     - Already held since release 1.3: the sequencer keeps such a cause
       until the list that step p reads has closed and then names the list
       limit if that list went past 128 threads. The chapter now says so
       (Window end).
     - bench ``directed`` (``list_limit.vec``, ``list_limit_last.vec``,
       ``wide_lanes.vec``)
   * - W4
     - The chapter still ended an over-long list as *unverified* and ranked
       the statuses without the list limit.
     - medium
     - Named *list limit* (8'h07) in Packing and the list write and in
       Window end, with its place in the precedence.
     - reading of the chapter against the interface manual
   * - W5
     - The room test was stated in positions in one place and in
       candidates in another; counted in positions no chunk of 24 would
       fit 16 entries.
     - medium
     - The RTL counts candidates not yet placed plus the close marker; the
       chapter says so once (Holds), and that a larger chunk is placed over
       two cycles.
     - bench ``backref`` figure; ``make cycle-causes`` (EP, queue)
   * - W6
     - The throughput estimate leaves out EP's split, the four copies a
       cycle and the refused capture reads.
     - medium
     - Measured rather than modelled further: 1.0206 on the bench against
       the estimate's 1.031, with 487 cycles of refused reads and 270 of
       survivor-queue room left on the file.
     - bench ``backref``, ``make cycle-causes``
   * - W7
     - The added cells push the placed utilization past the floorplan
       check's window, and the new registers are outside the power plan.
     - medium
     - The outline is sized again at 48% from the new netlist (Floorplan);
       the die-area goal stands in ``tb/pending``. The block's power and the
       gating rule are measured on the routed layout.
     - floorplan check, sign-off ``power``, ``make gating-rule``
   * - W8
     - A ``BACKREF``'s candidate whose condition differs from its thread's
       outcome must not take part in the dedup; otherwise ``(a.|a)\1x`` on
       ``aaax`` loses its match.
     - low
     - The RTL never counted such a candidate (it is not a need of EP); the
       chapter now says so.
     - ``wide_lanes.vec`` (five windows of that rule, checked against the
       model and Python's ``re``)
   * - W9
     - Stale text: the one-closure claim, the Size section, the placement
       paragraph.
     - low
     - The claim is narrowed to the workload and the timed file; the Size
       and placement figures are those of the wide RTL.
     - reading of the chapter
