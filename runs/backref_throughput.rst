Backreference throughput
========================

The RTL was frozen at commit 11d7ed0. It is reopened for one reason only: on
rules with backreferences the engine runs far slower than the cost formula of
the specification, which allows max(ceil(T/4), 6) cycles for a byte with T
live threads at four lanes and makes no exception for backreferences.

Two parts of the ordered merge cause it, as the RTL and the core chapter of
the plan stood at the freeze:

- DP checks one live entry per cycle at most, and each waits two cycles at the
  head of the survivor queue for its registered lookup in the live-pair table.
  Every thread at a backreference-live address therefore costs two to three
  cycles in DP, where the formula gives it a quarter of a cycle.
- EP spends three more cycles (select, compare, evaluate) on every chunk that
  holds a ``BACKREF`` thread's first chunk or a backreference entry.

Unanchored rules such as ``(\w+) \1`` over text keep tens of threads at live
addresses on every byte, so such windows run several times slower than the
formula. The workload of the step cost ratio has no such threads, so its
figure did not show it, and one backreference window of the bench already ran
within about 1% of the 12,000-cycle watchdog.

Nothing else in the RTL changes with this reopening.

Measurement
-----------

The ``backref`` run of the bench reads the timed file
``tests/cases/backref_timed.vec`` after ``backref.vec`` and prints
``FIGURE step_cost_ratio_backref``. Its six windows of 256 bytes or more run
to their last byte, and 99% of their threads sit at live addresses, 27 in an
average list read and 111 at most. On the RTL of 11d7ed0
(``signoff run --only design,bench``):

=========================  ======  =======  ========
Rule                       K       Cycles   Cycles/K
=========================  ======  =======  ========
``(\w+) \1``               2,529   24,508   9.69
``([a-z]+)=\1``            1,593   9,271    5.82
``(a+)b\1``                3,441   40,004   11.63
``(a+)b\1c``               3,294   39,114   11.87
``<([a-z]+)>.*</\1>``      1,778   15,114   8.50
``<(\w+)>[^<]*</\1>``      1,710   3,042    1.78
whole file                 14,345  131,053  9.14
=========================  ======  =======  ========

From the cycle of every accepted payload beat, a step costs about 0.3 + 2.98
cycles for each thread of its list read, so nearly all the time grows with
the threads. The figure stands in ``signoff/pending`` until it meets 1.05.

Three designs
-------------

The core chapter was changed and reviewed before each design's RTL (see the
design review). Each design was measured with ``signoff run --only
design,bench`` and placed with the flow's placement stage (func, SS, before
the clock tree). Cells are those of the synthesized netlist, macros and
clock gates included.

=====================================  ==========  ============  ======  =============
Design                                 Commit      Figure        Cells   Setup, placed
=====================================  ==========  ============  ======  =============
frozen RTL                             11d7ed0     9.1358        56,773  +59.0 ps
1. four live-pair queries a cycle      9cfa8bb     3.1826        67,412  +57.2 ps
2. tests in EP's first cycle           3c71e85     1.9019        74,344  +45.7 ps
3. capture read in IF, tests in EX     400685f     1.5147
   with the copy banks taken in turn   4ea8c2f     1.2110        78,719  +28.0 ps
=====================================  ==========  ============  ======  =============

Design 1 removed the wait of every live thread in DP. The rest was the EP
cycles of chunks with a backreference test, three each before design 2 and
one after it. Design 3 reads the vector one stage earlier, so the tests run in
EX and EP places every chunk in its first cycle. Most IF reads that could not
be served then met another lane's read of the same bank, because every
single-copy chunk took the lowest free bank; taking the banks in turn halved
the remaining excess.

All that remains is in the ``(\w+) \1`` window (5,570 cycles against a cost of
2,529). There EX waits for lanes that pass their successors over two cycles,
since a lane passes two candidates a cycle at most. That is the lanes' width,
not the backreference path, so after three designs the figure stays in
``signoff/pending`` at 1.2110. The workload's ``step_cost_ratio`` stayed at
1.0211 through all three.
