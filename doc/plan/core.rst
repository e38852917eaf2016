Engine core
-----------

The core steps one window at a time. It reads the current list a word (four
threads) a cycle, runs each thread through one lane, expands the successors,
drops the duplicates and packs the survivors into the next list. The units are
the sequencer, the four step lanes, the thread list, the ordered merge, the
capture unit and the replay unit. Their behaviour at the ports is the list
machine of the interface manual (Pohutukawa-RXE interface, section Matching);
this chapter gives the pipeline that implements it.

Pipeline
~~~~~~~~

A thread takes six stages from the read of its list word to the write of its
successors. The stages keep their names throughout the RTL.

=====  ========================  ==============================================
Stage  Unit                      Work
=====  ========================  ==============================================
LR     sequencer, thread list    read one word of the current list, or forward
                                 the word that LW writes in the same cycle
IF     lanes, capture unit       address each lane's program copy with its
                                 thread's PC and the capture banks with its
                                 pointer
EX     lanes, sequencer,         decode, byte test, match, successor walk,
       ordered merge, replay     epsilon-table read, backreference and
                                 empty-group tests, the capture-bank reads
                                 that IF could not make
EP     ordered merge, replay     dedup by address, vector allocation,
                                 survivors into the survivor queue, history
                                 write
DP     ordered merge, capture    copies written to their banks, live-pair
       unit                      dedup, packing into the tail word
LW     thread list               one whole word a cycle into the next list
=====  ========================  ==============================================

The current list occupies words 0 to 31 of the list macro and the next list
words 32 to 63, or the other way round: step i reads half i mod 2 and builds
half (i + 1) mod 2. A list entry is 16 bits, ``{valid, ptr[7:0], pc[6:0]}``,
with thread k of a word in bits 16k + 15 to 16k. Only instruction addresses
(0 to 95) enter a list, so the address bitmaps below are 96 bits wide.

Steps and slots
~~~~~~~~~~~~~~~

A window is a sequence of steps: the seed step, which builds the first list
from the closure of the rule's entry address at the window's first position,
one step per byte, and the end-of-window read. Each step moves through the
front stages as slots. A slot is either a list word read in LR, or a
terminator that reads nothing. The last slot of a step carries the terminator
flag: it is merged into the read of the last word when LR knows the list has
closed, and is a slot of its own otherwise.

The terminator's EX cycle emits the restart thread after the lanes and sends
the step's close marker down to DP. The seed step is a single terminator whose
restart thread is the rule's entry closure at the window's offset. Byte steps
emit the restart thread at position p + 1 while the rule is unanchored and no
match has been recorded. The end-of-window read has no successors and no close
marker.

Every slot carries its step's byte, its position p, a two-bit step tag and a
killed flag. The tag tells the slots of two overlapping steps apart in LR to
EX.

The sequencer takes the byte of the next step from the window reader into a
register of its own as soon as the previous one has been used, and never more
than the window's length. The reader's handshake thus depends on registers
only and not on the lanes in EX.

Instruction execution
~~~~~~~~~~~~~~~~~~~~~

The lane decodes the instruction from its program copy in EX. A thread steps
on ``RANGE``, ``NRANGE`` and ``ANY`` as the interface manual defines them. A
``BACKREF`` thread always emits its candidates, each tagged with the outcome
that it needs (stay or pass), and EP keeps those that match the outcome of the
compare. ``MATCH``, and ``MATCH_END`` at the end-of-window read, record the
thread's pointer as the window's match. Every other thread has no successors.

The successors of a thread form up to three segments: the stay candidate of a
``BACKREF``, target0 and, when fork is set, target1. A segment is a single
candidate when its target is below 96, and otherwise the entries of the
closure from the target to the first entry with its last flag, or to address
127. The merge keeps the length of every closure in 32 registers of 6 bits,
computed from the last flags of its copy of the epsilon region, so the lane
knows the length of each segment without reading the entries.

Each lane passes at most five candidates a cycle: the next successors of its
thread in segment order, of which the entries of at most one closure. A lane
thus passes every successor of a thread in its first EX cycle when the thread
has at most five successors and at most one of its segments is a closure; a
closure of more than five entries, or a second closure segment, goes on in
the lane's next cycle, five candidates at a time. On the workload and the
timed backreference file every thread has at most one closure segment, and
the longest closure has five entries (``\w``), so every thread there passes
its successors in one cycle.
The entries come from the merge's lane port, which returns the five
consecutive entries x to x + 4: the 32 entries form eight groups of equal
address modulo 8, each group gives its entry at or after x through one 4-to-1
multiplexer, and each of the five outputs picks its group through one 8-to-1
multiplexer. A candidate whose entry lies past the closure's end, or past
address 127, is not valid. The restart thread passes up to four entries a
cycle through a port that reads four consecutive entries, one from each group
of entries with equal address modulo 4.

Lanes pass their candidates in order: a lane passes in a cycle only when every
earlier lane of the slot finishes in that cycle or has finished before, and
the restart thread passes only after lane 3. The candidates of one cycle form
a chunk of 24 positions, five for each lane (positions 5l to 5l + 4 for lane
l) and four for the restart thread (20 to 23), in list order. A lane's
positions are filled from its first one, so the position of a candidate tells
its lane and its order.

A lane reads its thread's capture vector while the thread is in IF, so the
vector of the read made in the cycle of ``advance`` arrives in the thread's
first EX cycle. The read is repeated in every cycle in which IF holds, and
only the read of the ``advance`` cycle is kept, so ``advance`` does not reach
the banks. The instruction is not decoded before EX, so a 96-bit map of the
program tells from the PC whether the thread can need its vector. An address
is set in the map when its instruction is ``RANGE``, ``NRANGE``, ``ANY`` or
``BACKREF`` and it saves, is a ``BACKREF``, or has target0, or target1 with
fork set, at 96 or above. The map sits in the sequencer beside the lanes and
is written with the program, decoded from the written word. Like the program
copies it is not reset. A lane reads when its list entry is valid, its map bit
is set and its pointer is not 0, except in the end-of-window read, whose
threads have no successors. Vector 0, the unset vector, is not read, and a
thread at vector 0 whose map bit is set takes all ones as if they had been
read. A read that IF cannot make is made in EX (see Capture vectors), and the
lane passes nothing until its vector has arrived. A lane in a killed slot
makes no read in EX and does not wait.

Each lane keeps two 256-bit registers in the capture unit. The early register
takes the vector (all ones for vector 0) at the end of the cycle in which it
arrives and serves the tests of the thread's later chunks in EX. The
capture-data register takes the early register's value at the end of the
cycle after the thread passes its first chunk, and serves the copies in DP,
vector 0 included, and the walker. EP takes a chunk only after it has placed
the chunk before, at the latest in the same cycle, and every copy is written
exactly one cycle after it is placed, whatever DP's hold (which governs only
what DP takes from the survivor queue). The capture-data register thus holds
the previous thread's vector until that thread's last copy is written. A lane
that waits in EX before its first chunk (behind earlier lanes, for its vector
or for EP) moves the load with it. The next thread's vector enters the early register at
the end of that thread's first EX cycle at the earliest, which is not before
the load of the capture-data register, so the early register still holds the
thread's vector when it is taken. A thread whose map bit is clear reads
nothing and leaves both registers as they are.

Epsilon expansion and dedup
~~~~~~~~~~~~~~~~~~~~~~~~~~~

EP holds one chunk and places it in its first cycle when its survivors
fit the survivor queue (see Holds). The backreference test
and the empty-group tests run in EX, in the cycle in which the lanes pass the
chunk, and their results enter EP with it.

Only a lane that passes the first chunk of its ``BACKREF`` thread, in a slot
that is not killed, is tested, so a lane hidden by an earlier ``MATCH`` of its
slot raises nothing. The test takes the thread's vector from the bank's read
data in the cycle in which it arrives and from the lane's early register after
that, or all ones for vector 0, and selects the group's start s and end e and
the thread's start b (slot 15). The outcome follows in this order: the thread
dies when s or e is unset or s is after b; *unverified* is raised when b - s
is more than 128; the thread dies when the byte at history position
s + (p - b) differs from the step's byte, where s = b compares the step's byte
itself; otherwise it passes when s + (p - b) + 1 = e and stays if not. The
outcome (die, stay or pass) enters a register of the merge when EP takes the
chunk and serves every later chunk of the same thread. The empty-group tests
of the chunk's backreference entries run in the same cycle, for every position
at once. A lane position takes its slots from its lane's vector as the test
does, and a restart position from the all-ones vector. Each applies the
entry's own saves and the instruction's save, and its result enters the
position's ``empty`` bit when EP takes the chunk. A candidate carries the
epsilon index of its entry instead of the entry's group and ``empty`` fields,
and the merge reads those two from its copy of the epsilon table, so the
lanes' ports and the restart port need not carry them.

A position whose backreference group is empty is replaced by the closure named
by its ``empty`` field. A walker reads one entry of that closure per two
cycles, writes it into the position with the outer entry's saves added, and
holds every later position until the closure is done. An inner entry at the
outer ``BACKREF`` is skipped whatever its group holds. An inner entry at any
other ``BACKREF`` whose group is empty ends the window as *unverified*. The
walker's test takes the slots from the lane's capture-data register, valid
from the chunk's second EP cycle on, or from all ones for a restart position or
vector 0, and applies the instruction's save and the outer and inner
entries' saves. The walker reads
the epsilon table through a port of its own, so that EP's state does not
reach the lanes' ports.

A candidate whose condition (stay or pass) differs from its thread's outcome
takes no part in EP: it is not compared with other positions, marks no
address, reserves no bank and is not counted in the room test.

A candidate goes by the bitmap when its address is not live, or when it
writes no slot and its thread's pointer is the step's pointer: the pointer of
lane 0's thread in the step's first chunk, held for the whole step (the
restart positions carry vector 0). Such a candidate is dropped when the next
list's address bitmap has its address, or an earlier position of the chunk
that goes by the bitmap has the same address. At a live address the bitmap
then holds only pairs of the step's pointer, so the drop is exact. A
candidate at a live address that writes a slot always survives, since its
vector is new. Any other live candidate passes to DP marked for the live-pair
check. The bitmap marks the address of every candidate that EP places and
that goes by the bitmap, dropped or not, which keeps the dedup off the path
of the marks and gives the same bitmap: a dropped candidate's address is
marked already, or by an earlier position of the same chunk. The bitmap is
cleared in the first cycle of the first chunk of each step, so no mark needs
forwarding. A list whose live threads all hold one vector, as every list
before the window's first save does, thus sends DP no marked entry after the
first chunk, and a list of several vectors sends DP those of every vector
but the step's.

Capture vectors
~~~~~~~~~~~~~~~

Every survivor that writes a slot gets a new vector. A position of the chunk
that would write a slot takes the bank of its rank r among such positions, the
r-th bank that has a free entry, whether the dedup keeps it or not. The banks
are counted from a turn that moves on by the number of banks reserved in each
cycle. Consecutive copies thus go to different banks even when each chunk
makes one, and the threads that later share a list word can be read in IF in
the same cycle. The cut of EP reserves the bank already, and a dropped copy
leaves its bank unused for the cycle, so the bank choice does not wait for
the dedup. A cycle places at most four copies. The copy is written in DP from the source lane's capture-data
register (or from all ones for the restart thread): the instruction's save
writes p into its slot, the entry's saves write p + 1, and an entry save wins
over the instruction save on the same slot. Because the source stays in a
register, a copy may go to any bank, its source's included.

Each bank serves one operation a cycle, given in this order: the copy write
of DP, the formatter's read once it is urgent, the reads of EX in lane order,
the reads of IF in lane order, and the formatter's read. Lanes that read the
same vector share the read. A lane's request does not depend on ``advance``.
A read of IF that is refused, by a write, an urgent formatter, an earlier read
of another vector in the bank or the init of vector 0 after reset, is made
again in EX. The lane then passes nothing until its vector has arrived, while
the lanes before it go on. IF does not hold for a read, because a hold would
put the list's read data and the bank choice in front of ``advance``. The
formatter becomes urgent after 15 cycles of waiting. It then still yields to
DP's writes, which can take its bank in many cycles, but it takes no request
while its read waits, so the sequencer stops at the end of its window with at
most three results waiting (two in the formatter, one in the sequencer), and
the wait is bounded.

A vector is free when it is in neither list and not held. The capture unit
keeps one 256-bit reference bitmap per list half. EP names the pointer of
every survivor in the half being built, and the mark enters the bitmap in the
next cycle, in DP, together with the copy write, so the 256-bit update stays
off the placement path. EP clears the half in the first cycle of a new step,
when the list that used it two steps before is dead. A survivor without a copy
shares its source's pointer, which the other half holds until the mark has
arrived. A recorded match is held from the moment it is recorded until the
formatter releases it, or until its window's request leaves without a match.
No bitmap is kept for this, because at most two vectors are held at a time:
the sequencer's recorded match and the formatter's request, whose pointers
are decoded into the search directly. Vector 0 is never free.

The allocator finds the lowest three free entries of each bank from these
registers, one cycle ahead, by a tree of merges over the 64 entries. The
search therefore misses the copies of the last two cycles, and it passes over
those of its three entries that they took. The three entries are compared a
cycle ahead with the index offered and with the copy being written, so the
offer of a cycle needs only a two-level choice. When a copy waits and no bank
has a free entry for 256 cycles, the window ends as *unverified*. A copy that
the dedup drops also waits, because the cut reserves its bank all the same.

Packing and the list write
~~~~~~~~~~~~~~~~~~~~~~~~~~

DP takes up to four entries a cycle from the head of the survivor queue, up to
and including a close marker, and checks every marked live entry among them
in the same cycle. When none of them is marked it takes up to eight, as many
as fill two words with the entries of the tail word. A close marker that
directly follows the survivors taken is taken with them as a fifth or later
entry, a ninth included, when the words it flushes are no more than two, so
a list of 4k threads spends no cycle of DP on its marker alone. Slot s of the
24 lies in column s mod 8 and row s / 8, so the eight heads hold one slot of
each column. Each column reads its head slot by a row register of its own,
and the first head's column turns the eight columns into head order. A marked live entry is dropped when its ``{pc, ptr}`` pair
is held by any of the following:

- the live pairs of the list, a 128-entry table that holds the pair of every
  marked entry kept before the previous cycle;
- the pending pairs, up to four, of the marked entries kept in the previous
  cycle;
- the marked entries taken ahead of it in the same cycle.

An entry taken ahead that is itself dropped has its pair in the table, the
pending pairs or another entry ahead, so the third test needs no chain of
drops. Each pending pair carries the bank and index that it was given when it
was kept, and is written into the table exactly once, in the next cycle,
whether DP is held or not. The k-th pending pair of a cycle goes to bank
(n + k) mod 4 at index (n + k) / 4, where n counts the pairs of the list
before the cycle, so each bank of 32 pairs takes one pair a cycle at most and
its pairs need no write multiplexers. Each pair is held in flip-flops behind a
clock gate of its own that opens only when the pair is written, so the table
needs no hold multiplexers either. A pair counts only while its valid bit is
set. The close marker's cycle makes no pair pending and discards its table
write, and clears the valid bits and n, so the first group of the next list
sees an empty table and no pending pairs. A flush clears them in the same
way. The list limit counts the entries kept after the drops of the same
cycle, and an entry kept past the 128th ends the window as *list limit* and is
not written into the table.

The four queries compare against all 128 entries, about four times the 3,400
cells of one. No cheaper structure was found that is exact at four queries a
cycle without a hold: a bitmap over ``{pc, ptr}`` needs 24,576 flip-flops,
one indexed by the pointer needs a set of addresses for each pointer, and a
hashed table is exact only if it holds DP on a collision.

The kept survivors are appended to the tail word register. Whole words, two at
most a cycle, go to the packed-word queue, and the partly filled tail stays in
the register until the close marker flushes it. A list that would hold more
than 128 threads ends the window as *list limit* (8'h07). At the close marker DP
reports the list's thread and word counts, clears the live pairs and the
pending pairs, and turns to the other half.

LW writes one word a cycle from the packed-word queue. The thread list counts
the words written to each half and records the word count when the list
closes. A half's words are written in order from its clear, so its count is
the index of the next word, and the queue holds no index. The counts of the half that a step builds are cleared in the cycle
after the step starts in LR, which is before its first word can be written.
Until the clear has landed, LR sees that half as empty and not closed, so a
step that starts in the very next cycle waits for its own list.

Overlap of steps
~~~~~~~~~~~~~~~~

The next step starts in LR as soon as the current step has issued its last
slot. It reads word w of its list when w words have been written, or when LW
writes word w in the same cycle, in which case the written data are forwarded
into IF instead of the macro's read data. It ends when the list has closed and
all its words are read. A list therefore starts to be read while it is still
being built, and a step with T threads costs ceil(T / 4) cycles of LR when its
list fills at least as fast as it is read.

The loop from a step's last EP cycle to the next step's first list read takes
four cycles (DP, LW with forwarding, IF, EX), so a step whose next list gets
its first whole word only from its last group or from the restart thread costs
W + 4 cycles for a list of W words. For W of 1 or 2 this is within the six
cycles of the cost formula. The backreference and empty-group tests add no
cycle, and a lane whose read IF could not make can add one or more EX cycles
to its slot. The bench measures this on its timed backreference file (see
Throughput).

Queues
~~~~~~

=================  ========  =================================================
Queue              Depth     Derivation
=================  ========  =================================================
survivor queue     24        EP places a chunk in one cycle only when its
                             remaining survivors plus any close marker fit
                             the free entries, those that DP takes in the
                             same cycle included, and places the part before
                             the cut otherwise. DP drains up to 8 a cycle, 4
                             when an entry is marked. 24 entries hold a whole
                             chunk of 24 positions in an empty queue
packed-word queue  12 words  DP writes at most 2 words a cycle and takes
                             entries only when 2 places are free, LW drains
                             one a cycle. When the first half of a list of T
                             threads makes every survivor, DP packs them
                             over T / 8 cycles while LW writes T / 8 words,
                             so T / 8 words wait in the middle of the step.
                             Lists without saves hold at most 96 threads, 12
                             words, and the survivor queue holds 6 words
                             more for bursts of closure entries
live pairs         128       one per thread of a list at most
pending pairs      4         the marked entries that DP keeps in one cycle
=================  ========  =================================================

LW's rate of one word a cycle is the cost formula's rate of four threads a
cycle, so a list's survivors are written no faster than its threads are read.
The packed-word queue lets DP pack the survivors of a list's first words as
fast as the lanes make them, and LW writes them while the lanes pass the rest
of the list. Marked entries still go through DP four a cycle.

Holds
~~~~~

Nothing is dropped to keep pace. Every hold stops a stage and the stages
before it, and changes no result.

========  ====================================================================
Stage     Held when
========  ====================================================================
LR        the word is neither written nor being written; the step's byte has
          not arrived; EX holds
IF        EX holds
EX        a lane's walk needs more cycles; a lane's vector has not arrived
          because its read in IF was refused; EP cannot take a chunk
EP        its chunk needs a walker, or its remaining candidates would not
          surely fit the survivor queue, or its copies would exceed the banks
          with a free entry
DP        the packed-word queue has fewer than 2 free places
========  ====================================================================

EP decides whether it can take the next chunk from registers only, its own
and DP's. It counts the candidates not yet placed (a position that holds a
valid candidate of an emitting lane, whose condition meets its thread's
outcome) that are not premarked, and one for the close marker when the chunk
carries it, against the queue's free entries and those that DP takes in the
same cycle. It also counts the copies they could need against the banks with
a free entry. A candidate is premarked when its address is not live and, in
the cycle in which EP takes its chunk, is in the next list's bitmap or needed
by a lane position of the chunk that EP holds. EP takes a chunk only in a
cycle that places the whole of its own, so every such address is marked by the
next edge. The restart positions are left out, because the chunk after them
belongs to the next step but when a restart closure runs over four entries. A
candidate that the dedup dropped in an earlier cycle, while no walk was
pending, is premarked too. The bitmap only gains marks within a step, so a
premarked candidate is surely dropped, and the count needs no dedup of its
own. A drop that only the current cycle decides is counted as a survivor. When the check fails
although the chunk would have been placed, one cycle is lost. A chunk with
more such candidates than the queue's room is placed over two or more
cycles, the part before the cut in each. Its first survivors still take six
cycles from list read to next-list write, and the rest a cycle more for each
cycle of the split.

Match cut-off
~~~~~~~~~~~~~

A ``MATCH`` thread found in EX records its vector pointer in the sequencer,
which holds the vector from then on. Every later lane of its slot passes nothing, the slots of
its step in IF and LR are marked killed, the step's remaining words are not
read, and the restart thread stops for the rest of the window. The step still
ends with its terminator, which closes the next list. A later match replaces
the recorded one, and the earlier vector is no longer held.

A step cut off this way ends without waiting for its own list to close, so the
last words and the close marker of that list can still be on their way to LW.
The next byte step builds the same half and is held in LR until that half has
received them. The thread list flags each half from its clear to its close
marker and while words of it wait in the packed-word queue, counted after the
cycle's write, and the sequencer sees the flag a cycle late. A step that read
its whole list is never held by the flag.

Window end
~~~~~~~~~~

A window ends when the end-of-window read's last slot leaves EX, when a list
closes empty, when *unverified* or *list limit* is met, or when the window
reader reports a verdict other than 8'h00. The pipeline is flushed in the
following cycle. A window that ends before taking all its bytes pulses
``run_done`` so that the reader drains the packet, and every window that ran
waits for its verdict. The result's status is, in order of precedence, the
reader's verdict when it is not 8'h00, *unverified* or *list limit*, *match*
and *no match*.

A step reads its list while DP still builds it, so a cause of *unverified*
that step p raises in EX or EP can come before DP has taken the last entries
of step p - 1. The sequencer therefore holds such a cause until the list that
step p reads has closed. If that list went past 128 threads the status is
*list limit*, since the limit belongs to the earlier step; otherwise it is
*unverified*. Within one step the interface allows either status.

Backreference history
~~~~~~~~~~~~~~~~~~~~~

The replay unit holds the last 128 bytes of the window in flip-flops, byte p
at index p mod 128, each byte behind a clock gate of its own, so the storage
needs no hold multiplexers. A
byte is written when its step's close marker is placed in EP, after every
compare of that step. A compare at position p runs in EX and needs the bytes
p - 128 to p - 1, but the close marker of step p - 1 can still be in EP then.
Byte p - 1 is therefore taken from EP's registers of the last chunk taken
(its position, byte and step tag) when that chunk belongs to the step before
and the compared position is p - 1. Once EP has taken a chunk of step p
itself, the close marker of step p - 1 has been placed and the history holds
the byte. Byte p - 2 is always written by then, because EP takes the close
marker of step p - 1 only after it has placed the chunk before, which is at
the latest the close marker of step p - 2. Every history byte is compared with the step's byte, and each lane
selects one of the 128 results. A compare whose group starts after its
backreference (s greater than b) would need a byte that has not arrived; the
thread dies instead. The pattern translator never produces such a program.

Timing budgets
~~~~~~~~~~~~~~

Both stages start at registers and end at registers, and no path crosses
more than one macro access. In EP the chunk registers drive the 96-to-1
lookups of the address bitmap and the live bits and the compares between
positions, which give the survivors. The cut by room and banks runs beside
them from registered counts and DP's take of the cycle, and also fixes the
bank and pointer of every copy, so only the survivor ranks, from a tree of
pair sums, and the slot compares of the survivor queue follow the dedup. No
two survivors share a rank, so each slot ORs the entries it selects. In DP
each column of the survivor queue reads its head slot (3-to-1) by a row
register of its own, and an 8-to-1 turn puts the columns in head order, which
keeps the wrap of the 24 slots off the path. The first four heads
feed the four live-pair queries over 128 entries, and all eight feed the take
and close logic, the packing into two words and the packed-word queue, which
is the longest path of DP.
The live-pair writes and the reference marks end in registers of their own.

The capture reads and the tests sit in IF and EX. The read of IF is the one
path that runs from one macro to another. The list word (the list macro's
read data or the forwarded word) drives the 96-to-1 lookup of the map, the
valid and pointer tests, the bank and pointer compares between the lanes and
the bank priority, and ends at the banks' address and enable pins, which the
macros need ahead of their clock. ``advance`` is not on the path. The tests start at the capture
banks' read data or the early registers, beside the program copies' read
data, and end in the outcome registers and the positions' ``empty`` bits in
the merge, where EP takes the chunk. The backreference test takes the group
from the decode, then a 16-to-1 slot select, the unset and order tests, two
16-bit sums, the 128-to-1 history select with the forward of byte p - 1, and
an 8-bit compare. For the empty-group tests every group's start and end are
compared with each other and with p and p + 1 in parallel with the lanes'
walk, so a position adds only the lookup of its entry's group (32-to-1 from
the candidate's index), an 8-to-1 select of those results and its saves.

The lanes' ports keep EX's depth: the port's address is the closure's target
or the lane's walk offset, as before, and its 4-to-1 and 8-to-1 multiplexers
stand in for the pair port's 16-to-1 multiplexer and its swap. A lane
position picks its candidate among the stay candidate, the direct targets and
three outputs of the port, by the sizes of the segments before it, which come
from the closure lengths beside the port's read. In EP the 24 positions keep
the structure of the 12: each position's lookups run in parallel, the
compare with the earlier positions is an OR of up to 23 compares, and the
survivor ranks and the cut come from trees one level deeper; the survivor
queue's slots each select from 24 positions by rank. Neither the dedup test
with the slot packing of DP nor the six stages from list read to next-list
write change: DP still checks four entries a cycle, and a thread's
step still takes at most six cycles, one in each stage.

Placement at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, a 5%
derate and 38 ps of uncertainty meets the 1.25 ns period after the flow's
repair. With lanes of two candidates three placements (``make place``) left 7
to 28 ps to spare. The first placement of the wide lanes missed by 472.5 ps,
from the program copies' read data through the lanes' new selects and the
group lookup into the ``empty`` bits; the changes named in this section (the
group carried by the candidate, the tests on the port's outputs, the
walker's own port, the narrow prefix counts and the needs in the dedup) took
it to +33.8 ps on the outline sized again. The spread comes from the
synthesis and the placement, whose results move with any change of the text,
even of a register's name: two layouts of one netlist under two names of one
register bank ended 15 ps apart after routing. The worst paths run from the
capture banks' and program copies' read data into the outcomes and the
positions' ``empty`` bits, from the outcomes and the chunk registers into the
survivor queue, and from the survivor queue's head into the thread list's
word queue. These figures use regular and low threshold cells only.

Size
~~~~

Cells of the core's units in a synthesis of the whole engine at the slow
corner, before layout, counted by the unit that names them (release 1.5).
Synthesis moves some logic across the units' borders, mostly of EP and the
lanes, and that logic is counted at the top.

===========================  ======  =========
Unit                         Cells   Plan
===========================  ======  =========
``rxe_sequencer``            1,036   2,500
``rxe_step_lane`` (4)        413     4,800
``rxe_thread_list``          1,142   1,200
``rxe_ordered_merge``        44,462  8,000
``rxe_capture_unit``         14,756  12,000
``rxe_replay_unit``          1,326   4,000
logic at the top             32,133
===========================  ======  =========

The merge is larger than planned mainly through the 24 candidate positions
of a chunk (each with two 96-to-1 lookups and the compares with the earlier
positions), the four lane ports of five entries and the restart port, the
survivor queue's write select from 24 positions and the 128 live pairs, whose
four queries take about 13,000 cells. The live pairs, the history bytes and
the epsilon entries sit behind clock gates of their own, so their flip-flops
need no hold multiplexers. The early registers of the lanes add 1,024
flip-flops to the capture unit. The whole engine comes to 99,490 cells, of
which 11,703 are flip-flops, about 21,000 more than with lanes of two
candidates (78,719), against the 12,000 planned for the change; most of the
difference is in the merge and at the top.

Throughput
~~~~~~~~~~

On the workload of the testbench the core took 40,251 core cycles against a
cost sum of 39,418, a step cost ratio of 1.021, and on the timed
backreference file 17,372 cycles against a cost sum of 14,345, a ratio of
1.211 (bench runs ``workload`` and ``backref``, lanes of two candidates a
cycle). The window of ``(\w+) \1`` took 5,570 cycles against a cost of
2,529, of which EX held 2,978 cycles for lanes that passed a thread's five
successors (the closure of ``\w``) over three cycles.

With five candidates a lane, an estimate from the model's lists that counts
each step at the largest of its list reads, its slots in EX and DP's four
entries a cycle (``make predict-throughput``) gives 14,789 cycles on the timed
backreference file, a ratio of 1.031, and 40,065 on the workload, 1.016, the
same as at two candidates. At two candidates it gives 17,373 cycles, within one
cycle of the bench on the whole file, though up to 10% off on single windows,
since it leaves out the capture reads that IF cannot make, EP's cut and the
overlap of short steps. The prediction for the bench was therefore about 1.03
on the backreference file and 1.021 on the workload.
