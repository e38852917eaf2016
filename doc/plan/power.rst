Power and clocking
------------------

The block's own power, without the nine macros, is judged on the workload at
the SS corner. In release 1.3 it was 9.453 mW, of which the clock pins of the
flip-flops took 3.39 mW and the clock tree 2.44 mW. The flip-flops' clock is
therefore the first place where power is saved: a register that holds its
value for most of the workload is clocked through a clock gate, which stops
its clock pins and the leaf nets behind the gate while it holds. The target is
8.5 mW.

Clock gates
~~~~~~~~~~~

Every gate is an ``rxe_clock_gate`` around ``ICGx1_ASAP7_75t_R``. The test
enable is ``scan_en``, so in shift the gate passes every edge and every gated
flip-flop shifts. The gate's latch samples the enable while the clock is low,
so the enable is timed like a register input, at the gate's own clock pin.

The enable is the register's write condition, synchronous reset included. A
gated register has no hold branch: its next value is that of its write branch,
and the hold multiplexer goes away. Registers written under one condition
share one gate. An array written one element at a time has one gate an
element.

Gating rule
~~~~~~~~~~~

Every register bank of 8 bits or more that holds its value in at least half of
the workload's cycles of its clock stands behind a clock gate, or is named
below with its reason. A bank is one RTL register with all of its elements.
The hold share is measured on the workload by the register-bank table of the
run record "Clock gating".

The table gives the gates by unit. Release 1.3 had 322, on the FIFO words,
the rule table, the merge's epsilon table, live bits and history bytes, the
sequencer's program map and the capture unit's early and capture-data
registers. The
new gates are planned from release 1.3's register-bank table.

====================  ============  =======  =================================
Unit                  Release 1.3   New      Registers behind the new gates
====================  ============  =======  =================================
result formatter      0             3        output register, skid buffer,
                                             pending request
window reader         0             5        head beat, candidate fields, issue
                                             status, byte count, time-out count
descriptor decoder    16            4        configuration word, rule valid
                                             bits, the two queue entries
sequencer             1             6        window fields, next byte, step
                                             registers, match pointer
thread list           0             5        four word-queue entries, list
                                             totals
ordered merge         289           8        closure lengths, CAM valid bits
                                             and count, tail words, walk
                                             entry, EP fields, position flags
capture unit          8             5        write fields of the four banks,
                                             write position
step lanes            0             4        closure registers, one gate a lane
payload FIFO          8             0
====================  ============  =======  =================================

The planned total is 362 gates. The release's own count, from its RTL, is
given in the run record and replaces the planned one here once the RTL is
written.

Registers left ungated
~~~~~~~~~~~~~~~~~~~~~~

=================================  =====  ======  ============================================
Register                           Bits   Hold %  Reason
=================================  =====  ======  ============================================
FIFO pointer synchronizers         8      96      a synchronizer must sample every edge of its
                                                  clock
capture allocator's free indexes   72     67      the result of the free search, loaded every
                                   12     100     cycle; an enable would need a compare of the
                                                  256 busy bits with the last cycle's
per-lane fields under 8 bits       8      63-100  arrive bank, same-offered and same-taken
(capture, merge outcome)                          counts, merge outcome: each element is 2 or
                                                  3 bits under its own condition, and a gate
                                                  costs about as much clock power as it saves
step lanes' thread pointer         32     49      the four lanes are one module, and their mean
                                                  hold share is under half
=================================  =====  ======  ============================================

Enable timing
~~~~~~~~~~~~~

The gate's clock pin is reached one branch level ahead of its flip-flops, so
an enable has less of the cycle than the same logic into a flip-flop's D
input. The gate is placed beside its register group and driven from the tree
as the other gates are. A register whose enable would leave less than the
block's setup margin of +25 ps at SS stays ungated and is named above with
its measured slack.
