Reference model
---------------

The reference model gives the expected result of every window in the test
vectors. It is written in Python 3.11 with the standard library only and lives
in ``model/``. It runs a window as the list machine of the interface manual
(Pohutukawa-RXE interface), reading the same 128-word program image and rule
table that the descriptors write, so a difference between the model and the
engine is a difference in the machine and never in the compilation of a
pattern.

=====================  ========================================================
Module                 Contents
=====================  ========================================================
``model.isa``          field encodings, opcodes, descriptors, result word
``model.machine``      the list machine of one window
``model.pattern``      pattern parser and translator to an epsilon graph
``model.loader``       placement of rules into the program image
``model.engine``       descriptor and payload streams, pairing and framing
``model.cost``         cost of a list read and of a window
``model.reference``    the same pattern run by Python's ``re``
``model.generate``     random patterns and texts
``model.vectors``      the writer of ``tests/cases/*.vec``
``model.listing``      a readable listing of an image
=====================  ========================================================

List machine
~~~~~~~~~~~~

A thread is a program address and a capture vector. The vector is an object,
and its identity stands for the capture pointer of the engine: two threads
share a vector only when one was passed from the other, or both from one
source, with no slot written on the way. Every successor that writes a slot,
by the instruction's save or by the saves of the closure entries it passes,
gets a vector of its own, even when a sibling from the same step writes the
same slots. A successor that writes nothing keeps its source's vector. The
all-unset vector is a single object, used by the first list and by the restart
thread.

A window starts with the closure of the rule's entry address at the window's
first position. For each byte the current list is stepped in order and the
next list is built from the successors in the order they are made. Closure
expansion, dedup, the match cut-off and the history and list limits follow the
interface manual. The following rules settle the points that the manual leaves
to the implementation, and the engine must follow them as well.

- The restart thread of an unanchored rule is expanded at every position after
  the first, including the position after the last byte, so it joins the list
  of the end-of-window read. An empty match at the end of the window is found
  that way.
- The window ends when the list about to be read is empty. That list is not
  read and costs nothing. A window whose entry closure is empty therefore has
  no list read.
- Threads are handled strictly in list order. A condition that ends the window
  as unverified (history, list limit, second empty backreference) is only met
  when the thread that causes it is reached, so a ``MATCH`` earlier in the same
  list hides it.
- At a ``BACKREF`` the checks run in this order: an unset start or end fails
  the thread, a group start after the saved start in slot 15 fails it too, a
  compared position more than 128 bytes before the current one ends the
  window as unverified, a different byte fails the thread, and otherwise the
  thread passes or stays. The compare at a group start equal to slot 15 reads
  the step's own byte, so it never fails there. A ``BACKREF`` that passes acts as a
  stepping instruction (its save and fork fields apply), but the loader never
  sets either.
- Inside the expansion that replaces an empty backreference, every thread has
  a vector of its own, because the entry that led there saved slot 15. An entry
  at the ``BACKREF`` already passed is skipped whatever its group holds.
- A rule entry or successor that names a ``BACKREF`` directly, or a
  ``BACKREF`` whose slot 15 is unset, is a program error. The model stops on
  it and the loader never produces it.
- A matched result carries all sixteen slots as they stand in the vector.
  Slot 15 of a rule with backreferences holds the start of the last
  backreference and is compared like any other slot.

The model also records the thread count of every list read and the largest
number of distinct vectors held at once by the current list, the next list
and the recorded match (the peak vector count below).

Stream rules
~~~~~~~~~~~~

``model.engine`` applies the descriptors in order, so a candidate runs with
the program and rule table written before it. Candidates that expect a packet
are paired with the payload stream by the tag distance of the interface
manual. A packet whose byte count differs from the length ends its candidate
with *framing error*, even when the window would have ended early. A
candidate with *bad rule* or *bad range* keeps that status whatever its
packet's length, and its packet, if any, is drained. The model refuses a
stream whose outcome the manual leaves open: a candidate with both a bad range
and a bad rule, a bad candidate whose packet is missing, a candidate with no
packet at all (it would wait for the time-out), and a packet left unpaired at
the end. It also refuses a bad candidate whose packet has the wrong length,
although the manual gives that outcome, so no vector file holds the case.

Loader
~~~~~~

The loader places up to sixteen rules into one image. Instructions take the
addresses from 0 in the order of the rules and of their graphs. The terminal
instructions (``MATCH``, ``MATCH_END``, ``FAIL``) are shared by all rules, so
a rule costs one address for each stepping instruction and each
backreference. Closure entries take the addresses from 96.

For the successor of each instruction, and for each rule's entry, the loader
walks the epsilon graph depth first in priority order. Save nodes add their
slot to the set carried along, and each instruction reached becomes one entry
with that set. A later entry is dropped when an earlier one names the same
address and that address is not live, or names it with the same saves.
Loops follow the zero-width rule of a backtracking matcher: an optional
iteration that reaches its loop again, or the next copy of a counted repeat,
without consuming a byte is the last one, and the walk continues at the
repeat's exit. Python's ``re`` does the same, and the self-test checks it.

The walk's result is encoded in the cheapest form that keeps it exact.

==============================================  ===============================
Result of the walk                              Encoding
==============================================  ===============================
one instruction, no saves, not a ``BACKREF``    the address itself
two instructions, no saves, from a stepping     ``fork`` with target0 and
instruction                                     target1
anything else                                   a closure in the epsilon region
==============================================  ===============================

A save that is the only save on every path into one stepping instruction moves
into that instruction's save field. The instruction writes the position of the
byte it steps on, which is the position the closure would have written, and
the closure entries it saves become plain targets that often fold into a fork
or a direct address.

An entry at a ``BACKREF`` gets the backref bit, the group, slot 15 in its
saves, and in ``empty`` the encoding of the ``BACKREF``'s own successor. The
``BACKREF`` uses the same encoding in target0. Identical closures are stored
once, except closures that hold a backreference entry, which are shared only
between successors of the same graph node because ``empty`` may name the
closure itself. An instruction is live when a ``BACKREF`` can be reached from
it, the ``BACKREF`` included.

The loader raises an error when the instructions pass address 95 or the
entries pass address 127. It can also place one rule's entry closure last,
ending at address 127 with no last flag, to test the end of the region.

=====================================  ==========
Resource                               Capacity
=====================================  ==========
instructions, terminals included       96
closure entries                        32
rules                                  16
capturing groups, no backreferences    7
capturing groups, with backreferences  6
=====================================  ==========

The epsilon region is the tighter limit in practice. A class of several
ranges needs one entry per range wherever it follows a split, and each group
end inside a loop multiplies the entries, so ``((a)|(b)|(c)|(d))+`` alone
takes 24 entries.

Pattern syntax
~~~~~~~~~~~~~~

Patterns are byte patterns with the meaning of Python's ``re`` on ``bytes``
without flags. Characters above 0xFF are rejected.

=======================================  =====================================
Construct                                Translation
=======================================  =====================================
literal, ``\xHH``, ``\n``, ``\t``,       one ``RANGE`` of a single byte
``\r``, ``\f``, ``\v``, ``\a``, ``\0``,
escaped punctuation
``.``                                    ``NRANGE`` 0x0A to 0x0A
``[...]``, ``[^...]``, ``\d``, ``\w``,   ``ANY`` for every byte, ``RANGE``
``\s``, ``\D``, ``\W``, ``\S``           for one range, ``NRANGE`` when the
                                         complement is one range, else one
                                         ``RANGE`` per range as
                                         alternatives, ``FAIL`` for the
                                         empty class
``a|b``                                  split in priority order
``(...)``                                saves of slots 2g and 2g + 1 around
                                         the body
``(?:...)``                              the body alone
``*``, ``+``, ``?``, ``{m}``,            loops and copies, greedy
``{m,}``, ``{m,n}``
the same followed by ``?``               loops and copies with the exit first
``\1`` to ``\6``                         ``BACKREF`` of that group
``^`` at the start of every              anchored rule
alternative
``$`` at the end of a top-level          ``MATCH_END``
alternative
=======================================  =====================================

Group 0 is the whole match: slot 0 is saved at the start and slot 1 just
before ``MATCH``. ``x+`` is the body followed by a loop, ``{m,}`` is m - 1
copies and then ``x+``, and ``{m,n}`` is m copies followed by n - m nested
optional copies. ``$`` matches only at the end of the window, as ``\Z`` does
in Python, and the model's comparison with ``re`` rewrites it that way.
Lookaround, flags, named groups, possessive repeats, ``\b``, ``\A`` and a
``^`` or ``$`` inside the pattern are rejected.

Cost model
~~~~~~~~~~

A list read of T threads costs max(ceil(T / 4), 6) core cycles. The cost of a
window is the sum over its list reads, the end-of-window read included. The
``K`` line of a vector file is the sum over the windows whose status comes
from the list machine (no match, match, unverified). The workload's windows
all run to their last byte, so the workload figure ``step_cost_ratio``
(measured cycles over K) charges the engine nothing for payload drains or
early ends.

The engine keeps within 5% of this cost on the workload, the timed
backreference file and ``fanout_timed``. Further cycles come from:

- a thread with more than five successors, or with a second closure segment,
  whose lane takes an EX cycle for each further five candidates while the
  lanes after it wait;
- a closure walked for an empty backreference group, which adds about three
  cycles for each entry walked while EP waits;
- a list at backreference-live addresses whose threads hold more than one
  vector and have more than one successor: EP drops the duplicates of the
  step's pointer only, the candidates of the other vectors pass to DP
  marked, and DP checks four marked entries a cycle. A forking list of T
  live threads of k vectors, T / k threads each, costs about
  (1 - 1 / k) T / 2 cycles for the other vectors' 2T (1 - 1 / k) marked
  entries, plus part of the T / (4k) cycles that the lanes take for the
  step's own vector, where the formula gives T / 4;
- a step that a ``MATCH`` ends before its list is read, after which the next
  byte step waits until the list half it builds is complete.

In ``fanout_timed``, the windows of 30 threads with five successors take up to
1.012 times their cost, those of 24 threads with two to four successors
1.001, the forking lists of 48 to 94 threads whose first half makes every
survivor 1.011 to 1.022, the forking lists of 48 and 94 threads at live
addresses, all of vector 0, 1.028 and 1.013, and the file takes 1.0128 times
its cost. ``fanout_vectors`` holds forking lists of 96 live threads of 2, 3,
6 and 12 vectors; they take 1.40, 1.56, 1.72 and 1.84 times their cost, and
the file 1.6288 times (bench run of release 1.9's RTL).

Vector files
~~~~~~~~~~~~

``python3 -m model.vectors`` writes every file in ``tests/cases/`` in about 2
seconds. Seeds are fixed, so the files are the same on every run, and the
self-test fails when a committed file differs from a fresh one. Each file
starts with comment lines that say it is generated. Before writing, the
writer compares every window that ended with match or no match with Python's
``re`` and stops on a difference. The option ``--summary`` prints each
window's status, slots, list reads and cost.

=======  ======================================================================
Line     Contents
=======  ======================================================================
``#``    comment
``D``    a descriptor, 24 hex digits, in port order
``B``    a payload beat: tdata (16 hex digits), tkeep (2), tlast (1), tuser (4)
``R``    an expected result, 72 hex digits (tag in bits 23:0, status in 31:24)
``K``    the cost sum, decimal
``W``    the largest cost of one window in the file, decimal
=======  ======================================================================

Configuration descriptors open every file. ``directed``, ``backref``,
``config`` and ``banks`` write a second program between candidates, because
their cases do not fit one epsilon region. A rewrite writes every program
word and makes invalid every rule the new program does not define. Tags are
consecutive within a file.

=============  =======  =======  ===============================================
File           Windows  K        Contents
=============  =======  =======  ===============================================
workload       22       39418    sustained workload, below
directed       63       2960     the review's cases, position and rule limits,
                                 the closure that ends at address 127, empty
                                 group expansions beside other candidates,
                                 closure entries that add nothing, a long
                                 pass closure after a ``BACKREF``, lists of
                                 128 live threads with duplicates at several
                                 spacings, a ``BACKREF`` that stays alone in
                                 its lists, a live pair at address 0 met
                                 across a close
backref        36       12827    history boundary at 128 and 129 bytes, every
                                 history byte read, empty groups, second empty
                                 backreference, list limit, vector 0 behind an
                                 empty group, a ``MATCH`` ahead of a far
                                 compare, the order of the checks, s = b
backref_timed  6        14345    timed windows of 256 bytes or more that run to
                                 their last byte with most threads at
                                 backreference-live addresses
errors         35       1770     older, newer and late packets, tag wrap at
                                 0xFFFF, short and long packets, null keep
                                 lanes, live pairs left by a window that ended
                                 unverified
config         29       1416     programs and rules rewritten between windows,
                                 reserved descriptors, all sixteen rules
banks          12       3210     four to five slots saved per step on several
                                 threads
fork           9        1474     instructions that fork on "a", a full table of
                                 live pairs, lists of exactly 128 threads
dedup_held     28       8300     the live trees of ``fork`` and ``directed``
                                 over longer texts, for a run that holds
                                 results
early          10       876      windows that end long before their last byte
random1-3      40 each  2676 to  random patterns by seed, texts that hold a
                        5400     sampled match half of the time, sparse keep
                                 lanes, random flow fields, random3 with
                                 backreferences
long           60       7974     mixed stream of 16 to 200 byte windows for the
                                 reset runs
=============  =======  =======  ===============================================

The writer stops when a window's peak vector count exceeds 128, half of what
the capture unit holds, so that no expected result depends on an allocation
stall. The largest count in the files is 122, in the ``backref`` window of 60
bytes of "a" before "ba". The ``(a+)b\1`` window of ``backref_timed`` holds
112, and every other window 64 or fewer.

Workload
~~~~~~~~

The workload has six rules and 22 windows of 256 to 401 bytes, 6216 bytes in
all, with a cost sum of 39418 cycles. Every window runs to its last byte: an
unanchored rule is kept alive by its restart thread until a match, and the
only matches are placed at the end of the text or are found by a thread that
keeps running.

====  ====================================================  =======  =========================
Rule  Pattern                                               Windows  Text
====  ====================================================  =======  =========================
0     ``x[^\n]{0,30}y``                                     4        256 to 300 bytes of "x",
                                                                     one with a final "y",
                                                                     one with dashes
1     ``(GET|POST|HEAD|DELETE|OPTIONS|TRACE|CONNECT)\x20``  7        header-like text with
                                                                     near misses, four
                                                                     ending in a method and
                                                                     a space
2     ``^\w+=``                                             4        one long word, three
                                                                     ending in "="
3     ``(a|b)*abb``                                         3        random "a" and "b"
4     ``.*(fo|ba)z``                                        2        random text of those
                                                                     letters
5     ``[a-f]{0,8}z``                                       2        hex text
====  ====================================================  =======  =========================

Rule 1 is written with a plain space in the vectors, shown here as ``\x20``.
On 256 bytes of "x" the first rule holds 32 threads on every list from the
31st byte on, so those reads cost 8 cycles. The other rules hold 9 threads or
fewer and cost the minimum of 6.

Self-test
~~~~~~~~~

``python3 -m pytest -q tests/test_model.py`` runs in about 20 seconds. It
checks the field encodings, the cost formula, the review's cases with their
expected spans, the history boundary, the list limit, dedup at live addresses,
the match cut-off, the closure that ends at address 127, the failures of the
loader and the translator, the list sizes of the fork program, the duplicate
spacings of the lists of 128 live leaves, the pairing and framing rules, and
that the vector files are current. On random patterns over small alphabets,
7200 windows without backreferences must equal Python's ``re`` in the match and
every group span, and 4800 with backreferences must equal it whenever the model
decides, with fewer than one window in twenty unverified.
