Power and clocking
------------------

The block's own power, without the nine macros, is judged on the workload at
the SS corner. In release 1.3 it was 9.453 mW, of which the flip-flops took
3.39 mW (their internal power, most of it at the clock pins) and the clock
tree 2.44 mW. The flip-flops' clock is therefore the first place where power
is saved: a register that holds its value for most of the workload is clocked
through a clock gate, which stops its clock pins and the leaf nets behind the
gate while it holds. The target is 8.5 mW.

Clock gates
~~~~~~~~~~~

Every gate is an ``rxe_clock_gate`` around ``ICGx1_ASAP7_75t_R``. The test
enable is ``scan_en``, so in shift the gate passes every edge and every gated
flip-flop shifts. ``scan_en`` is static within a mode: the tester changes it
only with both clocks stopped, at least one shift period before the next
edge, so its path to the gates' test enables is not timed. The gate's latch
samples the enable while the clock is low, so the enable is timed like a
register input, at the gate's own clock pin.

The enable is the register's write condition: the OR of every branch that
assigns it, synchronous resets, flushes and functional clears included. A
branch that writes the value the register already holds (a clear of a cleared
flag, an add of zero) may be left out. A gated register has no hold branch:
its next value is that of its write branches, in their priority. Registers
written under one condition share one gate. Where a shared gate covers an
array written one element at a time, the elements that are not written in an
enabled cycle keep their value through the next-value logic. An array written
by index (queue entries) has one gate an element.

Gating rule
~~~~~~~~~~~

Every register bank of 8 bits or more that holds its value in at least half of
the workload's cycles stands behind a clock gate, or is named in the table of
registers left ungated with its reason. A bank is one RTL register with all of
its elements, in one instance of its module. It holds in a cycle of its
clock's domain (``clk_core`` or ``clk_pb``, before any gate) when none of its
bits changes. The hold share is measured on the workload, by the register-bank
table of the run record "Clock gating".

The table gives the gates by unit. Release 1.3 had 322: eight on the FIFO
words, sixteen on the rule table, the merge's 32 epsilon entries, 128 live
pairs and live bits, the replay unit's 128 history bytes, the sequencer's
program map and the capture unit's early and capture-data registers.

====================  ============  =======  =================================
Unit                  Release 1.3   New      Registers behind the new gates
====================  ============  =======  =================================
payload FIFO          8             0
window reader         0             7        head beat, head mask, candidate
                                             fields, issue status, byte count,
                                             time-out count, verdict status
descriptor decoder    16            4        configuration word, rule valid
                                             bits, the two queue entries
sequencer             1             8        window fields, status, bytes
                                             taken, next byte, step byte, step
                                             index, IF and EX slots, match
                                             pointer
step lanes            0             4        closure registers, one gate a lane
thread list           0             13       twelve word-queue entries, list
                                             totals and closed flags
ordered merge         161           11       closure lengths, CAM valid bits
                                             and count, tail words, walk entry,
                                             walk start, chunk fields, done and
                                             empty flags; chunk candidates, the
                                             next list's bitmap and the survivor
                                             queue (release 1.5)
replay unit           128           0
capture unit          8             7        write fields of each bank, write
                                             position; each half of the
                                             references (release 1.5)
result formatter      0             3        output register, skid buffer,
                                             pending request
====================  ============  =======  =================================

Release 1.4 had 366 and release 1.5 371. Release 1.8 has 379 gates. The lanes of five
candidates a cycle made the chunk's candidates 768 flip-flops on the free
clock with a hold multiplexer, and the next list's bitmap went to a hold share
of 59% (register-bank table of the first routed layout, run r15a). The
candidates' gate opens when EP takes a chunk while EX holds a slot, or when
the walker writes a position, so it needs no late ``chunk_valid``; a chunk
taken while EX is empty is a bubble whose candidates nobody reads. The
bitmap's gate opens while EP holds a chunk. Each half of the capture unit's
references opens only when it is cleared or marked. The survivor queue's gate
opens while EP holds a chunk, since only EP writes it; with the repair's area
on the wide lanes the block came to 8.675 mW in run r15g, of which the queue's
272 flip-flops on the free clock took about 0.43 mW.

Registers left ungated
~~~~~~~~~~~~~~~~~~~~~~

Each register below is 8 bits or more and holds in at least half of the
workload's cycles (the register-bank table of release 1.3, of release 1.6
for the merge's ``premarked`` and ``list_count``, and of release 1.8 for the
merge's ``head_row`` and the thread list's ``queued``), and stands
without a gate for the reason given. A gate costs one ``ICGx1`` clock pin and its latch,
about the clock power of three flip-flops, so a group of 2 or 3 bits under its
own condition would lose power behind a gate of its own.

======================================  =====  ======  ========================================
Register                                Bits   Hold %  Reason
======================================  =====  ======  ========================================
``u_fifo.u_rd_gray_sync.stage``         8      96.9    a synchronizer samples every edge of its
``u_fifo.u_wr_gray_sync.stage``         8      96.2    clock
``u_capture.free_index``                72     66.8    the free search's result, loaded every
``u_capture.free_ok``                   12     100.0   cycle; an enable would be a compare of
                                                       the 256 busy bits with the last cycle's
``u_capture.arrive_bank``               8      63.1    four fields of 2 or 3 bits, each under
``u_capture.same_offered``              8      63.3    its own lane's condition
``u_capture.same_taken``                8      66.6
``u_merge.outcome``                     8      100.0
``u_capture.wait_count``                8      100.0   cleared in nearly every cycle, so an
                                                       enable would be low in almost none
``g_lane[*].u_lane.ptr``                8      43-56   one module for the four lanes, whose mean
                                                       hold share is 49.2%; only lane 3's
                                                       (55.5%) reaches half
``u_merge.ep_position``                 16     84.6    loaded with a new chunk; behind a gate
``u_merge.ep_byte``                     8      89.6    the enable, the chunk-ready decision,
                                                       left +24.6 ps at SS in the flow's
                                                       timing of the first routed layout
``u_merge.premarked``                   24     82.1    loaded with a new chunk and set by the
                                                       dedup's hits; its D pins had +32.4 ps
                                                       at SS in the sign-off of run r16b,
                                                       so an enable about 70 ps
                                                       ahead of them would be near -38 ps
``u_merge.head_row``                    16     51.2    the survivor queue's row registers,
``u_merge.list_count``                  8      54.0    which move with each of DP's takes,
                                                       and the list's count; the enable
                                                       would be the take itself, decided after
                                                       the head read and the live-pair check,
                                                       which end the merge's latest paths at
                                                       placement (run record "Fan-out
                                                       throughput"), and the gate would save
                                                       at most half of their 0.03 mW of clock
                                                       pins
``u_list.queued``                       10     56.6    the words of each half in the
                                                       packed-word queue, which change with
                                                       DP's words and LW's writes; the enable
                                                       would be DP's word valid at the end of
                                                       its longest path
======================================  =====  ======  ========================================

Enable timing
~~~~~~~~~~~~~

The gate's clock pin is reached one branch level ahead of its flip-flops, about
70 ps at SS (63 to 141 ps over release 1.3's gates, about 175 ps at the
formatter's gates of 288 flip-flops), so an enable has that much less of the
cycle than the same logic into a flip-flop's D input. The block signs off with
a setup margin of +25 ps at SS, which holds at every gate's enable as at every
flip-flop. The flow's report of each gate's enable reads about 10 ps below the
sign-off's timing. In the first routed layout of release 1.4 it gave the step
fields' gate +24.6 ps, and that gate was taken out before the sign-off's
figure was read. On the wide lanes the sign-off's own timing of run r15m puts
the step fields' D pins, whose load enable is that decision, at +40.4 ps
(``ep_position[11]``, from a program copy's read data through the lanes), so
an enable about 70 ps ahead of them would be near -30 ps. The gate therefore
stays out, named in the table above; its 24 flip-flops would save about
0.02 mW.
