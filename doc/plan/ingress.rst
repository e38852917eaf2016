Ingress and egress
------------------

Payload enters through ``rxe_payload_fifo``, which carries each beat from
``clk_pb`` into ``clk_core``. The window reader (``rxe_window_reader``) pairs
the beats with the candidates that the descriptor decoder (``rxe_desc_decoder``)
has queued, and hands the sequencer one window at a time with its bytes. The
result formatter (``rxe_result_formatter``) turns the sequencer's requests into
result words. Everything but the FIFO's write side runs on ``clk_core``.

Payload FIFO
~~~~~~~~~~~~

The FIFO holds 8 words of 89 bits: ``pay_tdata``, ``pay_tkeep``, ``pay_tlast``
and ``pay_tuser``. Each word is a bank of flip-flops behind its own clock gate,
which is enabled only on a write to that entry, so the storage needs no input
multiplexer. The read side selects the word under its read pointer with an
8-to-1 multiplexer and hands it to the window reader without a register.

Both pointers are 4 bits wide, an entry index and a wrap bit, and are kept in
binary and in Gray code. Only the Gray register crosses, through a two-stage
``rxe_sync_cell`` on the other side's clock. The FIFO is empty when the read
pointer equals the synchronized write pointer, and full when the write pointer
equals the synchronized read pointer with its two upper bits inverted.

The data words are not synchronized. A word is written on the same ``clk_pb``
edge as the pointer that covers it, and the read side can select the word only
after that pointer has passed both synchronizer stages, so the word has been
stable for at least one core cycle when it is read. The crossing is therefore
a qualified one: the read select follows from the write-pointer synchronizer.

The depth of 8 lets the read side take a beat in every core cycle while it
drains a packet. A beat read at a core edge frees its entry for the write side
within 3 ns (two synchronizer edges and the write edge), and the word written
there reaches the read side within 3.75 ns (two synchronizer edges and the
read edge). An entry is thus reused within about 6.75 ns, or 5.4 core cycles,
and eight entries cover that loop with margin for the drift between the
clocks. In running windows the sequencer takes a byte at most every six
cycles, and the FIFO stays full.

====================  ====  =====  ==========  ==================================
Port                  Dir   Width  Clock       Use
====================  ====  =====  ==========  ==================================
``wr_rst``            in    1      clk_pb      write side reset copy
``rst_core``          in    1      clk_core    core reset copy
``rst_pb_in_core``    in    1      clk_core    packet-buffer reset copy
``scan_en``           in    1                  test enable of the clock gates
``pay_*``             both         clk_pb      the payload port of the engine
``fifo_valid``        out   1      clk_core    a word is at the head
``fifo_ready``        in    1      clk_core    the reader takes the word
``fifo_tdata``        out   64     clk_core    data of the head word
``fifo_tkeep``        out   8      clk_core    keep bits of the head word
``fifo_tlast``        out   1      clk_core    last bit of the head word
``fifo_tuser``        out   16     clk_core    user field of the head word
====================  ====  =====  ==========  ==================================

Resets
~~~~~~

Each reset pin passes through a two-stage ``rxe_reset_sync`` in every domain
that it affects. The copy asserts and releases on edges of its own clock, so
no running flip-flop sees a reset edge that is not aligned to its clock. The
port gating of a domain and its logic use the same copy.

==================  ==========  ============================  ===================
Copy                Clock       Source                        Used by
==================  ==========  ============================  ===================
``rst_core``        clk_core    ``rst_core_n``                all core logic,
                                                              ``desc_ready``,
                                                              ``res_valid``
``rst_pb_in_core``  clk_core    ``rst_pb_n``                  window reader, FIFO
                                                              read side
FIFO write reset    clk_pb      ``rst_core_n & rst_pb_n``     FIFO write side,
                                                              ``pay_tready``
==================  ==========  ============================  ===================

The FIFO read side is reset by either core copy, and the write side by its
own copy of both pins, so both sides are reset by either pin. A side that
clears its pointer while the other side runs would make the other side see a
Gray pointer jump by several bits. Each side therefore stops and clears in two
steps. As soon as its copy asserts it neither writes (``pay_tready`` is low)
nor reads (``fifo_valid`` is low). It clears its pointers at the seventh edge
after that, within ten of its edges of the pin, once a shift register of ones
has counted six cycles in reset. The shift register also settles from an
unknown start. The other side's copy asserts within three of its own edges of
the pin, which is at most 3.75 ns, and a cleared pointer needs at least 6 ns
and two more synchronizer stages to reach it, so it has stopped by then. The
interface manual holds a reset pin for at least 16 cycles of ``clk_core`` and
10 of ``clk_pb``, so both sides have cleared before the pin rises. A cleared
pointer reaches the other side through two synchronizer stages on that side's
clock, as the release does, so it is there when that side's copy releases. A
word that was written in the last cycles before the copy asserted is lost with
the rest of the FIFO.

The interface manual asks that a handshake falls within three edges of the
pin and that a transfer offered in the first cycle after release is taken.
The copy asserts after the second edge, and every ready and valid of a port is
gated by the copy combinationally, so both hold.

Window reader
~~~~~~~~~~~~~

The reader holds one candidate at a time and one beat from the FIFO in its
head register. It consumes the candidate queue in order, so windows reach the
sequencer in descriptor order.

===========  ==================================================================
State        Action
===========  ==================================================================
``IDLE``     takes the next candidate; one with a non-zero status goes to
             ``ISSUE`` at once, one that runs goes to ``PAIR``
``PAIR``     compares the head beat's tag with the candidate's
``ISSUE``    offers the window to the sequencer
``RUN``      delivers bytes and checks the packet length
``CHECK``    after ``run_done``, takes beats without delivering them and
             still checks the length
``DROP``     takes the beats of an older packet up to its last beat, then
             pairs again
``DRAIN``    takes the beats of the candidate's packet up to its last beat
===========  ==================================================================

Pairing
  Let d be the head beat's ``pay_tuser`` minus the candidate's tag bits 15:0,
  modulo 65536. With d = 0 the packet is the candidate's, and a running
  candidate is offered as a window with status 8'h00. With d from 1 to 32767
  the packet is newer and the candidate is offered with status 8'h03, leaving
  the beat for the next candidate. Any other d marks an older packet, which
  is dropped. A candidate whose status is not 8'h00 is offered first and then,
  when its length is not 0, pairs the same way, its own packet being drained
  and a newer one ending the search. The beat that is compared is taken as the
  first of a packet. After ``rst_pb_n`` the payload source must therefore
  restart at a packet boundary, because the tail of a cut packet that carries
  the head candidate's tag would be paired and end with a framing error.
  After ``rst_core_n`` alone it may go on: candidates after the reset take new
  tags, so the rest of a cut packet is older than all of them and is dropped.

Bytes
  The head beat's remaining keep bits form a mask. The lowest set bit selects
  the byte on ``byte_data``, and the bit is cleared when the sequencer takes
  it. A beat whose mask is empty is released, so keep-0 lanes and whole keep-0
  beats are skipped. A beat is checked in the cycle after it arrives and its
  bytes are offered from the next cycle, so a window never receives a byte of
  a beat that fails the check.

Length check
  The reader counts the kept bytes of every beat of the packet. When the
  count passes the candidate's length, or a last beat leaves it short, the
  verdict is 8'h04 and the rest of the packet is drained. A packet may hold
  its last byte in a beat without ``pay_tlast``, followed by keep-0 beats up
  to the one with ``pay_tlast``.

Verdict
  A window with status 8'h00 receives exactly one verdict, one cycle after
  the event that decides it. 8'h00 follows the transfer of the last byte of a
  packet whose last beat has been seen, or the last beat in ``CHECK``. 8'h04
  follows a failed length check. 8'h03 follows ``rst_pb_in_core`` in ``RUN``
  or ``CHECK``, or the acceptance of a window whose packet was cleared while
  it was offered. ``run_done`` is taken only in ``RUN``, between the window's
  acceptance and its verdict.

Time-out
  The time-out is armed by either reset and disarmed when a packet pairs with
  d = 0. While it is armed and the reader waits in ``PAIR`` with no beat, a
  10-bit counter runs, and in the 1024th such cycle the candidate ends as if
  a newer packet had come. The counter restarts for each candidate and is
  cleared while ``rst_pb_in_core`` is asserted.

``reader_idle`` is high only in ``IDLE``. A packet-buffer reset clears the head
register with the FIFO, moves ``DROP`` back to ``PAIR`` and ``DRAIN`` to
``IDLE``, and leaves the candidate in ``PAIR`` to pair again.

Descriptor decoder
~~~~~~~~~~~~~~~~~~

``desc_ready`` is decided from registers only, so no path runs from
``desc_data`` to it. The decoder takes any kind of descriptor while the
candidate queue has room and no configuration descriptor is waiting. A
configuration descriptor is taken into a holding register of 71 bits (bits
70:0 and its kind), and the port is then held until the descriptor has been
applied.

=========  ==============================================================
Kind       Action
=========  ==============================================================
candidate  decoded and queued
program    held, then ``prog_we`` with the held address and word
word
rule       held, then entry, anchored and valid bits written
entry
reserved   ignored
=========  ==============================================================

The held descriptor is applied in the first cycle in which the engine is idle
for configuration: ``engine_idle`` is high, the candidate queue is empty, and
no candidate passed to the reader in the previous cycle, so an idle flag that
trails the reader's state by one cycle still holds configuration back. Because
a configuration descriptor is applied only after every earlier candidate has
left the queue and finished its window, the outcome is the one that the
interface manual gives for a configuration descriptor held at the port.

``desc_ready`` is also high in the cycle that applies the held descriptor, so
configuration is written at one descriptor per cycle. A candidate taken in
that cycle is decoded with the rule entry being written when it names the
same index. Every ready is low while ``rst_core`` is asserted, and a held
descriptor is dropped by ``rst_core``.

The rule table has 16 entries of an entry address, an anchored bit and a valid
bit. The valid bits are reset by ``rst_core``. The entry address and anchored
bit of each entry sit behind a clock gate that opens only on a write to that
entry, and need no reset, because an invalid entry is never used.

A candidate is decoded as it enters the two-entry queue, from the table as it
is then. This is safe because configuration is applied only to an empty queue,
and no candidate is taken while a configuration descriptor waits. The
queue holds tag, offset, length, entry address, anchored bit and status, and
the reader receives registers only.

=======  ===========  =========================================================
Status   Name         Condition
=======  ===========  =========================================================
8'h06    bad range    length is 0, or offset + length is above 65534
8'h05    bad rule     rule is 16 or more, or its entry is not valid
8'h00    run          neither
=======  ===========  =========================================================

A candidate that meets both conditions reports bad range.

Result formatter
~~~~~~~~~~~~~~~~

The formatter keeps at most two results: the output register behind
``res_data`` and a skid buffer. It takes a request from the sequencer only
while the skid buffer is empty and no vector read is pending, so a new result
always finds room.

A request without a match is written as a result in the cycle it is taken,
with every slot at 16'hFFFF. A request with a match is held while the
formatter asks the capture unit for the vector on ``fmt_rd_valid`` and
``fmt_rd_ptr``. After the grant, the vector arrives on ``fmt_rd_data`` in the
next cycle, is written as the slots of the result, and ``fmt_release`` pulses
with the pointer in that same cycle. The slots are forced to 16'hFFFF unless
the status is 8'h01, so a request that carries a vector with another status
still releases it. Every request with ``req_match`` set gets exactly one
release, the all-unset vector at pointer 8'h00 included.

======================  ========================================================
Bits of ``res_data``    Source
======================  ========================================================
23:0                    ``req_tag``
31:24                   ``req_status``
287:32                  vector bits 255:0, slot i in bits 16i + 15 to 16i
======================  ========================================================

``res_valid`` is the output register's valid bit gated by ``rst_core``. A
result that has been offered stays in the output register until it is taken.

Clock gates
~~~~~~~~~~~

The FIFO words, the rule table and the holding registers of the reader, the
decoder and the formatter stand behind clock gates. The gates of the whole
block are listed in Power and clocking.

Size
~~~~

Each unit was synthesized alone against the slow LVT and RVT libraries, with
150 ps at its ports on a 1250 ps clock (1000 ps on the FIFO's write side) and
desc_data at 500 ps. These counts leave out the layout's buffers.

========================  ============  ==========  =====================
Unit                      Cells         Registers   Planned cells
========================  ============  ==========  =====================
``rxe_payload_fifo``      1,225         756         1,500
``rxe_window_reader``     881           206         800
``rxe_desc_decoder``      1,133         366         1,500
``rxe_result_formatter``  2,184         620         2,000
========================  ============  ==========  =====================
