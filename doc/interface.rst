Pohutukawa-RXE interface
========================

``rxe_engine`` checks candidate windows of packets against rule programs. A
candidate arrives as a descriptor on the core clock, its bytes arrive as one
AXI4-Stream packet on the packet-buffer clock, and one result leaves for each
candidate, in descriptor order. This manual gives everything that is seen at
the ports: the pins, the formats, the instruction set, the results, and the
outcome wherever two requests meet on one resource.

Ports
-----

=================  =====  =====  ==========  ======================================
Port               Dir    Width  Clock       Use
=================  =====  =====  ==========  ======================================
``clk_core``       in     1                  core clock, 1.25 ns
``clk_pb``         in     1                  packet-buffer clock, 1.0 ns
``rst_core_n``     in     1      async       core reset, active low
``rst_pb_n``       in     1      async       packet-buffer reset, active low
``desc_valid``     in     1      clk_core    descriptor offered
``desc_ready``     out    1      clk_core    descriptor accepted
``desc_data``      in     96     clk_core    descriptor
``pay_tvalid``     in     1      clk_pb      payload beat offered
``pay_tready``     out    1      clk_pb      payload beat accepted
``pay_tdata``      in     64     clk_pb      payload bytes, byte 0 in bits 7:0
``pay_tkeep``      in     8      clk_pb      byte enables
``pay_tlast``      in     1      clk_pb      last beat of a packet
``pay_tuser``      in     16     clk_pb      low 16 bits of the candidate's tag
``res_valid``      out    1      clk_core    result offered
``res_ready``      in     1      clk_core    result accepted
``res_data``       out    288    clk_core    result
``scan_en``        in     1      both        scan shift enable, 0 in function
``scan_in``        in     8      both        scan chain inputs
``scan_out``       out    8      both        scan chain outputs
=================  =====  =====  ==========  ======================================

A transfer takes place on a rising edge of the port's clock at which valid and
ready are both high. A valid that has been raised stays high, with its data
stable, until the transfer. Ready may fall at any time.

The ``clk_pb`` flip-flops stand at the start of chain 0, followed by a lockup
latch and ``clk_core`` flip-flops. Chains 1 to 7 hold ``clk_core`` flip-flops
only. ``scan_en`` must be 0 in functional operation.

Descriptors
-----------

The two top bits of ``desc_data`` give the kind of descriptor.

==========  ===============  =============================================
Bits 95:94  Kind             Action
==========  ===============  =============================================
00          candidate        one window to check
01          program word     writes one word of the rule programs
10          rule entry       writes one entry of the rule table
11          reserved         accepted and ignored
==========  ===============  =============================================

Candidate
~~~~~~~~~

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
23:0     tag         returned with the result; consecutive for one engine
39:24    flow        carried for the prefilter, not used by the engine
55:40    offset      packet position of the window's first byte
71:56    length      window length in bytes, also the payload packet's length
79:72    rule        rule table index
93:80    reserved    written as zero
=======  ==========  ==========================================================

A candidate with ``length`` of 0, or with ``offset + length`` above 65534,
ends with status *bad range* without running. A candidate whose rule is 16 or
more, or names an entry whose valid bit is 0, ends with status *bad rule*
without running. In both cases a packet is still expected when ``length`` is
not 0. A bad candidate keeps its status whatever its packet's length, and the
packet is drained to its last beat.

Program word
~~~~~~~~~~~~

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
63:0     word        instruction or closure entry, below
70:64    address     program address, 0 to 127
93:71    reserved    written as zero
=======  ==========  ==========================================================

The word is written into the program copy of every lane, and into the
epsilon table when the address is 96 or above.

Rule entry
~~~~~~~~~~

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
6:0      entry       program address where the rule starts
7        anchored    1: the rule matches only at the window's first byte
8        valid       1: the entry may be used
63:9     reserved    written as zero
67:64    index       rule table index, 0 to 15
93:68    reserved    written as zero
=======  ==========  ==========================================================

Configuration descriptors take effect in order with candidates. A
configuration descriptor is accepted into a holding register, and the port then
stays closed (``desc_ready`` low) until every earlier candidate has finished
its window and the descriptor has been written, so that a running window never
sees a partly written program. With the engine idle, writing takes one
descriptor a cycle. ``desc_ready`` depends on registers only. After
``rst_core_n`` every rule entry is invalid and must be written again; the
program words keep their contents.

Instruction set
---------------

Addresses 0 to 95 hold instructions. Addresses 96 to 127 form the epsilon
region, which holds closure entries.

Instruction word
~~~~~~~~~~~~~~~~

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
3:0      opcode      below
11:4     lo          low byte of the range; group number for ``BACKREF``
19:12    hi          high byte of the range
26:20    target0     first successor
33:27    target1     second successor, used when fork is 1
34       fork        1: also pass the thread to target1, at lower priority
38:35    slot        capture slot written by a save
39       save        1: write the byte's position into the slot on a step
40       live        1: backreference-live address, see dedup
63:41    reserved    written as zero
=======  ==========  ==========================================================

======  =============  ========================================================
Code    Name           A thread at this address, on byte ``c`` at position p
======  =============  ========================================================
0       ``FAIL``       dies
1       ``RANGE``      steps when lo <= c <= hi
2       ``NRANGE``     steps when c < lo or c > hi
3       ``ANY``        steps on every byte
4       ``BACKREF``    compares c with the group's next byte, below
5       ``MATCH``      records a match
6       ``MATCH_END``  records a match at the end-of-window read only
7-15    reserved       dies, as ``FAIL``
======  =============  ========================================================

A thread that steps writes p into its slot when save is 1, then passes to
target0 and, when fork is 1, to target1 after it. A successor is added to the
next list at position p + 1. ``FAIL``, ``MATCH``, ``MATCH_END`` and the
reserved codes ignore fork and save. At the end-of-window read there is no
byte: only ``MATCH`` and ``MATCH_END`` act there, and every other thread dies.

Closure entries
~~~~~~~~~~~~~~~

A successor or a rule entry that names an address of 96 or above starts a
closure: the run of entries from that address up to and including the first
entry with its last bit set, or up to address 127. Entries come in priority
order.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
6:0      target      instruction address, 0 to 95
22:7     saves       slots written on the way to the target, bit i for slot i
23       last        1: the closure ends with this entry
24       valid       0: the entry adds nothing (its last bit still counts)
25       backref     1: the target is a ``BACKREF``
28:26    group       the target's group, when backref is 1
35:29    empty       the target's target0, when backref is 1
63:36    reserved    written as zero
=======  ==========  ==========================================================

Each valid entry adds a thread at its target, with the listed slots set to the
position at which the closure is expanded. An entry with target 96 or above
adds nothing. Closures cannot loop, since an entry never names the epsilon
region.

A ``BACKREF`` must be reached through a closure entry with backref set. When
the entry's group is set and empty, counting the entry's own saves, the thread
does not wait at the ``BACKREF``: the closure named by ``empty`` (or the single
instruction, if ``empty`` is below 96) is expanded in its place, at the same
position. Inside that expansion an entry at a ``BACKREF`` address already
passed this way is skipped, and any other entry at a ``BACKREF`` with an empty
group ends the window as *unverified*.

Backreferences
~~~~~~~~~~~~~~

Group g spans slots 2g (start) and 2g + 1 (end). Slot 15 is reserved for the
position at which the current backreference started, and the closure that
leads to a ``BACKREF`` saves it. A rule with backreferences therefore reports
groups 0 to 6 only.

A thread at a ``BACKREF`` of group g, at position p, with start s, end e and
saved start b:

- fails when s or e is unset;
- compares c with the byte at position s + (p - b);
- ends the window as *unverified* when that position lies more than 128 bytes
  before p, because the history holds the last 128 bytes only;
- on a mismatch, dies;
- on a match, passes to target0 when s + (p - b) + 1 = e, and otherwise stays
  at the ``BACKREF`` for the next byte;
- keeps its vector when it stays, and applies its save and fork only when it
  passes.

Rule table
~~~~~~~~~~

The table has 16 entries, each with an entry address, an anchored bit and a
valid bit. For an unanchored rule the closure of the entry address, with every
slot unset, joins each next list at lowest priority, until a match has been
recorded in the window. This restart thread is expanded at each position.

Matching
--------

A window runs as a list machine. The first list is the closure of the rule's
entry address at the window's first position. Each byte steps the current list
in priority order and builds the next list from the successors, in the order
they are made. The end-of-window read follows the last byte.

Dedup
  A successor whose address already has a thread in the next list is dropped.
  At a live address a successor is dropped only when a thread already there
  has the same capture vector; otherwise it is kept, after the others.

Capture vectors
  A successor shares its source's capture vector unless it writes a slot, by
  the instruction's save or by the closure entry's saves; it then gets a new
  copy. Two threads have the same capture vector only when one was passed from
  the other, or both from a common source, with no save on the way.

Match
  A thread at ``MATCH`` (or ``MATCH_END`` at the end-of-window read) records
  its capture vector as the window's result. Every thread after it in the same
  list dies, and the restart thread stops. A later match recorded in the same
  window replaces the earlier one.

List limit
  A next list that would hold more than 128 threads ends the window as
  *list limit* (8'h07).

End
  The window ends after its end-of-window read, or earlier when a next list is
  empty and no restart thread can join it. Bytes that remain in the packet are
  drained.

Results
-------

=========  ==========  ========================================================
Bits       Field       Meaning
=========  ==========  ========================================================
23:0       tag         the candidate's tag
31:24      status      below
287:32     slots       slot i in bits 32 + 16i + 15 to 32 + 16i
=========  ==========  ========================================================

A slot holds a packet position (the descriptor's offset plus the position in
the window), or 16'hFFFF when unset. Every slot reads 16'hFFFF unless the
status is *match*.

=======  ===============  =====================================================
Status   Name             Meaning
=======  ===============  =====================================================
8'h00    no match         the window ran to its end without a match
8'h01    match            the slots hold the recorded match
8'h02    unverified       a limit of the replay unit or of the capture vectors
                          was met
8'h03    aborted          the window's packet was lost to a reset or pairing
8'h04    framing error    the packet's byte count disagrees with its length
8'h05    bad rule         the rule is out of range or invalid
8'h06    bad range        the length is 0 or the window ends past 65534
8'h07    list limit       a next list would have held more than 128 threads
=======  ===============  =====================================================

A window ends *unverified* when:

- a ``BACKREF`` compares with a byte older than the 128-byte history;
- an empty backreference meets a second one, as in closure entries above;
- no capture vector can be allocated for 256 core cycles.

The capture banks hold 255 vectors besides the all-unset one. A step that
needs a new vector while the current list, the next list and the recorded
match hold all 255 waits, and after 256 core cycles the window ends
*unverified*. A thread that saves needs a free vector even when it duplicates
an earlier thread of the next list and is dropped.

A window ends *list limit* when a next list would hold more than 128 threads.
The host sends such a rule back to be split, and an *unverified* window to a
matcher with a longer history. Status 8'h07 is given from release 1.3 on;
release 1.2 and earlier end such a window as *unverified*.

A window ends at the first byte's step (or the first list of the window, or
its end-of-window read) that meets one of these limits; the steps after it
are not run, so a limit that only a later step would meet does not count. When
one step meets the list limit and also one of the causes of *unverified*, the
status is either 8'h02 or 8'h07: the engine ends the window at the cause that
its pipeline meets first, and that order, within one step, is not stated. In
either case every slot reads 16'hFFFF.

Payload
-------

Each candidate with a non-zero length has one packet of exactly ``length``
bytes, with ``pay_tuser`` equal to the candidate's tag bits 15:0 on every beat.
Bytes are taken from the beats in order, low byte lane first, skipping lanes
whose ``pay_tkeep`` bit is 0.

The engine pairs the packet at the head of the payload stream with the oldest
candidate that expects one. Let d be ``pay_tuser`` minus the candidate's tag
bits 15:0, modulo 65536.

===================  ==========================================================
d                    Outcome
===================  ==========================================================
0                    the packet is the candidate's window
1 to 32767           the packet is newer: the candidate ends *aborted*, and the
                     packet is paired with the next candidate
32768 to 65535       the packet is older: it is drained and dropped
===================  ==========================================================

A packet that ends before ``length`` bytes, or holds more, ends its candidate
with *framing error* and is drained to its last beat. A window that ends early
has the rest of its packet drained.

After either reset has ended, and until a packet has been paired, a candidate
that expects a packet and sees no beat for 1024 core cycles ends *aborted*.
This recovers a candidate whose packet was accepted and then cleared by the
reset.

Ordering and shared resources
-----------------------------

=============================================  ===============================
Case                                           Outcome
=============================================  ===============================
two successors at one address in one byte      the first made is kept, the
                                               later one dropped
the same at a live address, other vectors      both kept, in the order made
the same at a live address, same vector        the later one dropped
two capture operations on one bank in a cycle  the later group waits a cycle;
                                               results do not change
configuration during a window                  held in the decoder, with the
                                               port closed, until the window
                                               and every earlier one have
                                               finished
results held by ``res_ready`` low              the engine runs on until three
                                               results wait (two in the
                                               formatter, one in the
                                               sequencer), then stops taking
                                               bytes; payload back-pressure
                                               follows through the FIFO
a packet older or newer than the head          as in the pairing table
=============================================  ===============================

Results always leave in descriptor order, including those that end without
running.

Resets
------

Both resets are asynchronous at the pins and are synchronized into both clock
domains. Each domain asserts and releases its copy on its own clock edges, and
its logic and its port handshakes follow that copy. Both clocks must run while
a reset is held, for at least 16 cycles of ``clk_core`` and 10 cycles of
``clk_pb``. Outside a reset, ``clk_pb`` may stop while no beat is offered.

=====================  ========================================================
Reset                  Effect
=====================  ========================================================
``rst_core_n``         ``desc_ready`` and ``res_valid`` low; rule table
                       invalid; the window, queued candidates and results in
                       flight are lost; payload FIFO cleared, with
                       ``pay_tready`` low
``rst_pb_n``           payload FIFO cleared, with ``pay_tready`` low; the
                       window in progress ends *aborted*; queued candidates
                       stay and pair again by tag
both                   as ``rst_core_n``
=====================  ========================================================

A port's handshake signals fall within three edges of its clock after the reset
pin falls. Each copy releases within three rising edges of its clock after the
pin rises (two synchronizer stages), and the port's ready follows it, so a
transfer offered in the first cycle after the copy releases is accepted
normally. No handshake completes while the logic behind the port is in reset.
