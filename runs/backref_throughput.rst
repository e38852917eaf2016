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

Lanes of five candidates
------------------------

The fourth design leaves the backreference path alone and widens the lanes.

Cycles by cause
~~~~~~~~~~~~~~~

``make cycle-causes`` runs the bench's ``backref`` and ``workload`` runs with
a second top module, ``tb/rxe_cycle_causes.sv``, which sorts every core cycle
of a running window by the first cause that holds: EX lets its slot go
(advance), EX holds for EP (walker, survivor-queue room, banks), for a vector
that IF could not read, or for a lane that passes more entries of a closure
(walk, entries) or another segment (walk, segments), or EX is empty while LR
waits for a word of the list being built, for the step's byte, or for the
window's end. Cycles of the timed backreference file on the RTL of release 1.4
(d247db2):

=====================  ======  ======  =======  ==========  ======  ========  ==============
Rule                   Cycles  Cost    Advance  Walk,       Vector  EP,       Idle
                                                entries             queue
=====================  ======  ======  =======  ==========  ======  ========  ==============
``(\w+) \1``           5,562   2,532   2,312    2,978       109     0         163
``([a-z]+)=\1``        1,485   1,599   915      0           16      8         546
``(a+)b\1``            3,527   3,447   3,265    0           51      79        132
``(a+)b\1c``           3,560   3,289   3,265    0           231     38        26
``<([a-z]+)>.*</\1>``  1,666   1,781   1,390    0           0       17        259
``<(\w+)>[^<]*</\1>``  1,549   1,716   355      115         0       0         1,079
whole file             17,349  14,364  11,502   3,093       407     142       2,205
=====================  ======  ======  =======  ==========  ======  ========  ==============

The module counts a step's cost from the list that the step reads (14,364 on
the file against the bench's 14,345, which counts the model's lists). No cycle
was held for the survivor queue's banks or the walker, and no step was held by
DP. The walk over segments never occurred: every thread of the file has at
most one closure among its successors.

``(\w+) \1`` compiles to seven instructions and eleven closure entries. The
class ``\w`` is four ranges (3 to 6), each of whose threads steps into the
closure at 98 of five entries (back to 3 to 6, and to the space at 2), the
space steps into the backreference entry at 97, the ``BACKREF`` at 1 stays or
passes into the closure at 96, and the entry closure at 103 has four entries.
Of its threads in EX, 1,489 had five successors and took three cycles each
(4,467 cycles), 264 had two and 245 one, in a cycle each. An average list read
held 31.6 threads, 89 at most. In the other rules every thread had one or two
successors, but for 69 threads of ``<(\w+)>[^<]*</\1>`` (four or five, two or
three cycles).

Prediction
~~~~~~~~~~

``make predict-throughput`` runs the model's lists of each window and counts
a step at the largest of its list reads (at least six), its slots in EX when a
lane passes at most a given number of successors a cycle, from one closure at
most, and DP's four entries a cycle. It leaves out refused capture reads, EP's
cut and the overlap of short steps, so single windows differ by up to 10% from
the bench, but at two candidates it gives the whole file within one cycle:

=============================  ======  =========  ======  ======  ======  ======
Candidates a lane              2       2, bench   4       5       6       8
=============================  ======  =========  ======  ======  ======  ======
``(\w+) \1``, cycles           5,354   5,570      3,908   2,770   2,770   2,770
whole file, cycles             17,373  17,372     15,927  14,789  14,789  14,789
``step_cost_ratio_backref``    1.2111  1.2110     1.1103  1.0310  1.0310  1.0310
=============================  ======  =========  ======  ======  ======  ======

Four candidates leave the five-entry closure of ``\w`` at two cycles and miss
1.05, and more than five gain nothing on these rules, since DP's four entries
a cycle then bound the window. The workload's figure is 1.0164 at two and at
five candidates. The design therefore passes up to five candidates a lane,
with the entries of one closure at most, as the core chapter now states.

Result
~~~~~~

The RTL of the fourth design (commits 8989aa4 to d18b686 and the later timing
changes) passes the bench 16 of 16 (``signoff run --only design,bench``) and the new
``wide_lanes`` run. The timed backreference file takes 14,640 cycles against a
cost of 14,345, **step_cost_ratio_backref 1.0206**, and the workload 38,249
cycles, **step_cost_ratio 0.9703** (was 1.0211): the workload's
``^\w+=`` and ``(a|b)*abb`` windows lost their walk cycles too. Cycles of the
timed file by cause on the new RTL (``make cycle-causes``):

=====================  ======  ======  =======  ======  ========  ==============
Rule                   Cycles  Cost    Advance  Vector  EP,       Idle
                                                        queue
=====================  ======  ======  =======  ======  ========  ==============
``(\w+) \1``           2,921   2,532   2,312    189     128       292
whole file             14,617  14,364  11,502   487     270       2,358
=====================  ======  ======  =======  ======  ========  ==============

No lane walked a second cycle on the file. What is left in ``(\w+) \1`` is the
vectors that IF could not read (189 cycles, up from 109, since DP's copy
writes now come closer together) and EP's wait for survivor-queue room (128),
where DP's four entries a cycle bind.

The clean-checkout sign-off of release 1.5 (commit 0d278a5, run record
"Release 1.5") read the same figures from its bench: 16 of 16 runs,
``step_cost_ratio_backref`` 1.0206 against the goal of 1.05 and
``step_cost_ratio`` 0.9703, with 38,249 cycles of ``workload``.
