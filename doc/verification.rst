Verification
============

The top-level testbench drives ``rxe_engine`` at its ports only and compares
every result with the reference model. Its stimulus and expectations come from
the vector files in ``tests/cases/``, which the model writes. The bench was
written from the interface manual (Pohutukawa-RXE interface) and does not
depend on the RTL's internal timing, so a change of pipeline depth or queue
size leaves it valid.

Testbench
---------

``clk_core`` runs at the period given by ``+period_ns`` (1.25 ns in sign-off)
and ``clk_pb`` at 1.0 ns. ``clk_pb`` starts at a seeded phase and is 1 ps
long every eighth cycle, so the phase between the clocks drifts through every
offset. Both reset pins start low for 20 core cycles. ``rst_pb_n`` is released
two cycles before ``rst_core_n``, and every pin edge is placed away from the
clock edges.

A vector file gives three streams in order: descriptors (``D``), payload beats
(``B``) and expected results (``R``). It ends with the cost sum (``K``) and the
cost of its largest window (``W``), which sets the watchdog. The descriptor and
payload streams are driven independently, each with its own seeded gaps, and
``res_ready`` follows a seeded pattern of random cycles and holds. A run that
reads several files applies both resets between them, because each file's tags
and configuration stand alone, except for ``config_kept`` (see Cases of the
capture read in IF).

Five files are timed: ``workload``, ``early``, ``backref_timed``,
``map_timed`` and ``fanout_timed``. In whatever run reads them, they are
driven without gaps and with ``res_ready`` high, and each window's cycles are
printed. All five are held to the throughput bound below. The run's own
stimulus returns for the next file.

The seed is taken from ``+seed`` (1 when absent) and the run name. The bench
draws from its own generators, so a run repeats exactly for a given seed.

Default stimulus:

=======================  ====================================================
Stream                   Pattern
=======================  ====================================================
descriptors              30 % followed by 1 to 8 idle cycles
payload beats            30 % followed by 1 to 6 idle cycles, 2 % by 10 to 60
``res_ready``            high in 75 % of cycles; a hold of 20 to 200 cycles
                         starts in 1 % of cycles
=======================  ====================================================

Checks
------

===================  =========================================================
Check                Rule
===================  =========================================================
result               Every result equals the next ``R`` line in tag, status
                     and all sixteen slots. A result out of order is reported
                     with the missing tags.
reset handshake      From the fourth clock edge after ``rst_core_n`` falls,
                     ``desc_ready`` and ``res_valid`` are low until the pin
                     rises. From the fourth ``clk_pb`` edge after either pin
                     falls, ``pay_tready`` is low.
held result          Once raised, ``res_valid`` stays high and ``res_data``
                     stays unchanged until the transfer.
unknown values       After the first reset, ``desc_ready``, ``res_valid`` and
                     ``pay_tready`` are never X, nor is ``res_data`` while
                     ``res_valid`` is high.
payload stop         After results have waited 4,000 core cycles, no payload
                     beat is accepted until one leaves.
completion           Every descriptor and every beat is accepted, and no
                     result is offered after the last expected one.
watchdog             A run fails when no port transfers for longer than the
                     file's watchdog limit (see Watchdog).
throughput           In ``workload``, the step cost ratio (see Figures) is at
                     most 1.05.
throughput bound     ``workload``, ``early``, ``backref_timed``,
                     ``map_timed`` and ``fanout_timed`` take at most
                     1.5 K + 32 N + B core cycles each (see Throughput bound).
map ratio            ``map_timed`` takes at most 1.12 core cycles per unit of
                     cost (see Capture reads and the program map).
fanout ratio         ``fanout_timed`` takes at most 1.05 core cycles per unit
                     of cost (see Step ends, full banks and fan-out).
===================  =========================================================

Each check was seen to fail once on a port-compatible stand-in of the engine
with an injected fault: a wrong slot, a changed ``res_data``, a dropped
``res_valid``, ready high in reset, a hang, an extra result, payload taken
while results waited, a lost configuration descriptor after reset, a window
aborted after ``rst_pb_n`` although its packet came after the reset, a missing
time-out and a slower step. The throughput bound was seen to fail on a copy of
the RTL whose sequencer does not end a window when its next list is empty
(17,105 cycles in ``early`` against a bound of 2,063). The map ratio was seen
to fail at 1.9070 on a copy of the RTL with survivor 28 of the mutants, and at
1.3746 on a copy whose map takes no write after the first configuration since
reset. The ``backref`` run's limit (see Figures) was seen to fail at
1.4379 on the copy with survivor 28 started from zeros. The unknown-value check
can fail only in a four-state simulator. It was seen to fail there on an
earlier payload FIFO whose pointers stayed X through reset.

Verilator, which the sign-off uses, simulates in two states. The bench uses no
DPI and writes no file, so a four-state event simulator runs the same sources
and plusargs unchanged.

Runs
----

Every run is selected by ``+test``. The findings R, M and S are those of the
design review (Design review, First review and Second review). The findings B1
are those of the review of the engine core's full-rate backreference path
(Engine core, sections Epsilon expansion and dedup, and Packing and the list
write).

==================  ===============  =====================================  ==============
Run                 Vectors          Purpose                                Findings
==================  ===============  =====================================  ==============
``workload``        workload         Sustained windows that run to their    R2, R7
                                     last byte, with no gaps and
                                     ``res_ready`` high. Gives the
                                     figures.
``directed``        directed         Priority across a list word, live      R1, R3, R4,
                                     dedup, backreferences, empty groups,   M3, M4, S1
                                     a closure to address 127, range and
                                     rule limits. Empty-group expansions
                                     with later candidates of the same
                                     cycle. Closure entries that add
                                     nothing, in every lane and restart
                                     position. A ``BACKREF`` whose pass
                                     closure of seven entries follows its
                                     stay candidate over four chunks, so
                                     the later chunks reuse the outcome
                                     (stay, pass or fail). Lists of 128
                                     live threads that meet 128
                                     duplicates: in the same lane's
                                     chunk, from the next lane, from the
                                     next list word, and across the run
                                     of one vector (up to 63 candidates
                                     back). A duplicate
                                     that is kept ends the window as
                                     unverified. A ``BACKREF`` that
                                     stays as the only live entry of its
                                     lists. A live pair at address 0
                                     with vector 0, kept in a close
                                     group from the restart and met
                                     again in the first group of the
                                     next list.                             B1-10
                                     A thread with a vector of its own      C3-1
                                     that saves in lane k, followed in
                                     lane k of the next word by a thread
                                     of vector 0 that saves on the same
                                     byte, in each lane, and ``(a)b``
                                     unanchored on "xab".
                                     An end-of-window read of 32 saving     C3-5
                                     threads ahead of a ``MATCH_END``,
                                     and a ``MATCH`` in lane 0 ahead of a
                                     word whose threads read vectors.
                                     Lists of saving threads that double    C3-3
                                     on every byte, each closed by a tail
                                     word right behind a whole word.
                                     Steps after a short step or one that
                                     a ``MATCH`` ended, entries at a
                                     ``BACKREF`` already passed, and lists
                                     of exactly 128 threads whose close
                                     marker reaches DP after their 32nd
                                     word (see Step ends, full banks and
                                     fan-out).
``backref``         backref,         Backreferences, with the history       R3, R4
                    backref_timed    boundary at 128 and 129 bytes. Every
                                     history byte is read by a compare
                                     that fails and by one that passes.
                                     Timed windows whose threads sit at
                                     backreference-live addresses. Gives
                                     ``step_cost_ratio_backref``.
                                     A thread of vector 0 one word behind   B1-1
                                     a thread whose group is set and
                                     empty, in each lane, at a ``BACKREF``
                                     of that group.
                                     A ``MATCH`` ahead of a ``BACKREF``     B1-2
                                     whose group lies 129 bytes back, in
                                     the lane before it and in the word
                                     before it.
                                     The checks before the history: s       B1-4
                                     unset at b = 199, e unset at
                                     b - s = 200, and s one after b, each
                                     followed by a thread that matches.
                                     s = b on a byte that differs from the  B1-16
                                     one 128 back, with the staying thread
                                     as the 129th of its list.
                                     Groups of one byte, ``(.)``, ``(a)``   C3-2
                                     and ``([b-e])``, compared at the next
                                     step from the first, second and third
                                     word of lists of 29 threads, on texts
                                     without equal neighbours and with a
                                     pair at the end, and behind lists of
                                     one word.
``directed``        errors           Pairing (older packet dropped, newer   R5
                                     packet aborts the head) and framing
                                     (short, long, null keep lanes).
                                     Windows ended unverified by the list   B1-11
                                     limit with live pairs of vector 0,
                                     each followed by one whose seed list
                                     holds the same pairs.
``config``          config,          Configuration between candidates,
                    config_kept,     held until the engine is idle.
                    map_timed        Windows with saves and                 C3-4
                                     backreferences, run again after the
                                     reset between the files with only
                                     the rule entries written.
                                     Timed windows of two programs whose
                                     list words hold two threads without
                                     a map bit ahead of two with one, in
                                     the same banks.
``banks``           banks,           Many saves per byte on several
                    full_banks       threads, so capture banks collide.
                                     Lists of 127 threads that all save,
                                     which leave one capture vector free
                                     at the end of every step. Lists that
                                     hold every capture vector.
``fork``            fork, early      Lists of 16, 32 and 64 threads that    S2, S5
                                     fork and overlap. A tree of live
                                     instructions that fills the live-pair
                                     table, and lists of exactly 128 live
                                     and plain threads that meet their
                                     duplicates. Windows that end early,
                                     under the throughput bound.
``fanout``          fanout_timed     Timed lists whose threads have two to
                                     five successors, and forking lists
                                     whose survivors all come from their
                                     first half, at plain addresses and at
                                     live ones.
``backpressure``    long,            ``res_ready`` held low for 6,000       M5
                    dedup_held       cycles after every ten results, and
                                     payload gaps of 20 to 100 cycles in
                                     10 % of beats. Lists of 128 live       B1-12
                                     pairs that meet their duplicates at
                                     every spacing of the ``fork`` and
                                     ``directed`` trees, while results
                                     are held.
``reset_core``      long             Three ``rst_core_n`` pulses in         R5, R6, M2,
                                     mid-traffic, the second with results   S3
                                     waiting at the port.
``reset_pb``        long             Five ``rst_pb_n`` pulses in            R5, R6, M2,
                                     mid-traffic, the last with the rest    S3, S4
                                     of the stream withheld.
``random`` (seeds   random1 to       Random patterns and texts, with gaps   R1, S5
1 and 2)            random3          and ``res_ready`` drawn from the
                                     seed.
==================  ===============  =====================================  ==============

Resets in mid-traffic
---------------------

A reset pin is held for 20 to 39 core cycles. The bench lowers its own valid
signals at the first edge after a pin falls and offers the next item at the
first edge after it rises, so that item is waiting when the reset copy
releases.

In ``reset_core`` the pulses come after a quarter, half and three quarters of
the results. After each pulse the bench sends the configuration descriptors
again, then continues with the first descriptor not accepted before the reset.
The payload stream restarts at that candidate's packet, including a packet
that had already been sent. Results of candidates accepted before the reset
and not yet delivered are lost, and every later result must equal the model.

In ``reset_pb`` the first and third pulses fall inside a packet, a sixth and
half of the way through the stream. The second and fourth fall at random points
after a third and two thirds of the results. The rest of a cut packet is never
sent. A candidate whose packet was sent, wholly or in part, before the pin fell
may end *aborted*. Every candidate whose packet is sent after the reset must
equal the model. The fifth pulse falls inside one of the last three packets,
and the rest of the stream is withheld. The candidates left without packets
can then only end by the 1,024-cycle time-out, and a missing time-out stops the
run at the watchdog.

Figures
-------

``FIGURE cycles`` is the number of core cycles from the start of the first
window to the last result, summed over the run's files. The first window
starts at the later of the first candidate's transfer and the first beat's
transfer.

In ``workload`` the bench also prints ``FIGURE step_cost_ratio``, which is
``cycles`` divided by the file's cost sum ``K``. The count includes the fixed
latency from the ports to the list machine and back, a few tens of cycles
against a cost sum near 40,000.

The ``backref`` run prints ``FIGURE step_cost_ratio_backref``, defined in the
same way on ``backref_timed`` alone: the file's cycles over its ``K``, with
max(ceil(T / 4), 6) cycles a list read and no term for backreferences. The
sign-off goal of at most 1.05 judges it, and the file's cycles are held to the
throughput bound as in the other timed files. The bench also fails the run
when the figure is above 1.05.

``backref_timed`` holds six windows of 256 bytes or more, one a rule, each of
which runs to its last byte. Matches are placed only at the end of a window,
and the text before it was drawn so that no copy of a group follows the group,
which keeps the restart thread alive. A list read holds 27 threads on average
and 111 at most, and 99 % of them sit at live addresses.

==========================  ======================  =====  ======  =======  ========
Rule                        Text                    Bytes  K       Cycles   Cycles/K
==========================  ======================  =====  ======  =======  ========
``(\w+) \1``                words, a copy at the    276    2,529   2,929    1.16
                            end
``([a-z]+)=\1``             pairs, a copy at the    260    1,593   1,488    0.93
                            end
``(a+)b\1``                 runs of 50 "a", then    264    3,441   3,530    1.03
                            55 "a", "b", 55 "a"
``(a+)b\1c``                runs of 32 "a" split    263    3,294   3,561    1.08
                            by "b", no "c"
``<([a-z]+)>.*</\1>``       start tags, never       261    1,778   1,669    0.94
                            closed
``<(\w+)>[^<]*</\1>``       markup, a whole         284    1,710   1,463    0.86
                            element at the end
whole file                                          1,608  14,345  14,640   1.02
==========================  ======================  =====  ======  =======  ========

The cycles are those of the current RTL in the bench's ``backref`` run (the
simulator beside ``tb/rxe_cycle_causes.sv``, ``make cycle-causes``), taken
from one result to the next; the sign-off's bench run gives the same figure,
1.0206. With lanes of two candidates the ``(\w+) \1`` window took 5,570
cycles and the file 17,372 (1.2110).

Throughput bound
----------------

The cost sum K of a file counts only the list reads that happen, because a
window ends when its next list is empty and no restart thread can join it.
``workload``, ``early``, ``backref_timed``, ``map_timed`` and
``fanout_timed``, with N windows and B payload beats each, must finish within
1.5 K + 32 N + B core cycles, counted as ``FIGURE cycles`` is.

- The factor 1.5 covers the steps that cost more than the formula, such as a
  short list whose first whole word is written late (W + 4 cycles for W words),
  the three backreference cycles of a chunk, and a capture read that waits for
  its bank.
- 32 cycles a window cover the set-up from the descriptor to the first list
  read, the flush after the window and the result through the formatter.
- One cycle a beat covers the drain of a packet whose window ended early. The
  engine reads at most one beat a core cycle, and the result waits for the
  packet's last beat.

=================  =======  =======  =====  =======  ========
File               Windows  K        Beats  Bound    Measured
=================  =======  =======  =====  =======  ========
``workload``       22       39,418   783    60,614   37,283
``early``          10       876      429    2,063    1,238
``backref_timed``  6        14,345   203    21,912   14,502
``map_timed``      4        17,670   138    26,771   18,824
``fanout_timed``   15       73,179   1,027  111,276  74,114
=================  =======  =======  =====  =======  ========

The measured cycles are those of the sign-off's bench run on the survivor
queue of 24 entries (Engine core, Queues).

``backref_timed`` is held to the bound as well, so the ``backref`` run fails
when the engine falls that far behind the cost formula on backreference
lists. The sign-off goal on its figure is stricter and is judged apart. The
design before the capture read in IF took about 27,283 cycles on this file
(figure 1.9019, second design of the record Backreference throughput), above
the bound. An RTL that makes every capture read in EX stays within it, and
only the goal and the run's limit show that loss (see Mutants,
survivor 28).

The bound is not applied to the other files. Their stimulus has gaps and
holds, and in ``fork`` a list of live threads waits for the live-pair check of
each thread, which the cost formula does not count.

Watchdog
--------

Between two transfers at its ports the engine works on one window at most,
because every window ends with a result and the payload FIFO takes the next
packet's beats while a window reads its own. The silence is therefore bounded
by the cost of the largest window times the engine's cycles per unit of cost,
plus the bench's own holds and the fixed latencies. The limit of a file, in
core cycles, is hold + 2,048 + 16 W, where W is the file's largest window cost
(its ``W`` line).

- hold is the longest ``res_ready`` hold of the run's stimulus: 6,000 cycles
  in ``backpressure``, 400 in ``reset_core`` and 200 elsewhere, and 0 for a
  timed file.
- 2,048 cycles cover a candidate whose packet never comes and ends by the
  1,024-cycle time-out, the 32 set-up cycles of a window and the result's
  way through the formatter, twice over.
- The factor 16 is 1.35 times the largest number of cycles per unit of cost
  measured on the frozen RTL of the record Backreference throughput, 11.87
  for the ``(a+)b\1c`` window of ``backref_timed``. The current RTL takes
  2.20 at most.

The limits run from 3,496 cycles (``config``) to 97,520 (``map_timed``), and
40,544 for ``workload``. A copy of a one-window file of ``(a+)b\1c``
whose ``W`` line was lowered to 100 stopped at the watchdog after 3,848
silent cycles, and a file without a ``W`` line fails as it is read.


Mutants
-------

The sign-off's mutants check draws 30 mutants over all modules and 20 in
control logic, from the same seed in every run. On the current RTL
(``signoff run signoff/rxe_engine.toml --only mutants``) the runs catch 29 of
the 30, two more are proved equivalent and two are set aside, and they catch
all 20 control mutants. A surviving mutant is met with a better test and never
with a change of the design.

=========================================  ==========  ==========
Survivor                                   Before      After
=========================================  ==========  ==========
1, the ``check`` mark of a head entry      survives    survives
4, the count of free entries in a bank     survives    caught
28, the enable of the program map's gate   survives    caught
=========================================  ==========  ==========

The check's run on commit 2fa20f4 reported the items below, and its list of
mutants (``mutants/mutants.csv``) gives mutant 28 as caught::

    PASS  mutants      2 of 2 items passed, 510 s
    all      96.667 % (at least 85), 29 of 30 caught (3 others proved
             equivalent, 1 set aside)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    28,all,caught,test=config,"rtl/rxe_sequencer.sv:458: 'prog_addr <
    7'(EPSILON_BASE)' inverted, in the logic of u_sequencer.u_map_gate.enable"

Survivor 4 forces the count of one merge in the allocator's search to three,
so a bank with few free entries can be offered a busy one. The ``banks`` run
catches it with lists that hold 254 capture vectors (see Capture banks near
exhaustion).

Survivor 1 ignores the ``check`` mark of one survivor queue head position in
DP's duplicate term, so that entry is dropped whenever its ``{pc, ptr}`` pair
is held, marked or not. It is equivalent. An entry without the mark sits at
an address that is not live, carries a new vector, or holds the step's
pointer. The pairs that it is compared with are those of the live-pair
table, the pending pairs and the marked entries ahead of it, and all of them
belong to marked entries, which sit at live addresses and share the pointer
of their source thread in the list being read (or vector 0), a pointer other
than the step's. An entry at an address that is not live differs from all of
them in ``pc``, and one of the step's pointer in ``ptr``. A new vector was
free when it was allocated, so it is in neither list half and differs in
``ptr`` from every source pointer, and vector 0 is never free. The term is
therefore false whenever the mark is clear, and no input can kill the
mutant.

In the clean-checkout sign-off of release 1.9 (commit 5e89a91) the check
caught 26 of 30 mutants, with two proved equivalent and two set aside, and
19 of 20 control mutants (86.7% and 95%). Five survive, all in the merge:
21 is the ``check`` mark of head 5 in DP's duplicate term, equivalent as
argued above. 0 (the in-chunk compare no longer marks a later position for
the step's pointer), 22 (restart position 23 taken as live where the map is
chosen) and control mutant 90 (restart position 20's step-pointer flag taken
as set in the in-chunk compare) keep or drop threads that an earlier thread
at the same address reaches every result of, by reasoning, so they change a
result only where a list meets the limit. 28 (lane 1's step-pointer flag
inverted at position 9) drops a live thread of another pointer where the
step's pointer has marked the address, which changes results. No test kills
0, 22, 28 or 90 yet; they are listed in the README's open points (release
record 1.9).

Survivor 28 inverts the address test in the enable of the program map's clock
gate, so the map's clock runs only for closure-entry writes and the map keeps
the values it started with. The results stay right and only the cycles change.
The check reads the RTL into one netlist in which each mutant is switched on
by the plusarg ``+signoff_mutant``, and builds the bench on it so that every
flip-flop without a reset takes its start value from the run's plusargs. Its
runs of a mutant all pass ``+verilator+rand+reset+1`` (mutant 28's ``.cmd``
file in the check's ``mutants/runs/`` folder), so those flip-flops start at
all ones and not at random. Every map bit is then set, and IF asks for the
vector at every address. A lane asks again in EX only when the decoded
instruction can need the vector, so an extra read of IF costs nothing when it
is refused, and costs a cycle only when it refuses a needed read of a later
lane in the same bank. In ``backref_timed`` the mutant took exactly the
design's 17,372 cycles (figure 1.2110), so its extra reads cost nothing
there.

The same netlist started from zeros leaves every map bit clear and makes
every capture read in EX: 20,626 cycles on ``backref_timed`` (figure 1.4379),
and 19,436 (1.3549) from random start values. The earlier figure of 1.4379 is
that of the zero start. The run's limit did not act on it either, because the
bench judged the figure after marking the run finished, which drops the
failure. It is now judged first, and a copy of the RTL with the mutant fails
the ``backref`` run from zeros and passes it from all ones.

``map_timed`` catches the mutant from any start (see Capture reads and the
program map). The check's runs of the mutant fail the ``config`` run with
33,696 cycles against the design's 18,836, which is 1.9070 cycles per unit of
cost against a limit of 1.12 and above the file's throughput bound of 26,771.
The check's own build of the mutant, started from zeros and from random
values, takes 34,208 and 33,032 cycles there.

Two mutants of an earlier draw were argued the same way:

- ``lookup_hit`` stuck at 1 in the duplicate test of a survivor queue head
  position other than the first. An entry that waits for the live-pair check
  is always taken from the first head position, so the term never decides.
- ``read_fire[3]`` stuck at 1 in the read enable of a capture bank. The extra
  read changes only the bank's read data. A lane keeps the data of its own
  read in the cycle after it, and the formatter reads a vector while the lanes
  hold no thread of a window, so neither sees the extra read.

Capture banks near exhaustion
-----------------------------

The last configuration of ``banks`` is a hand-built program. Four restart
entries, each saving slot 0 and a slot of its own (4 to 7), feed a chain of 31
live instructions that save slot 2 on every byte, and a fifth entry feeds a
plain pair that matches on "y". From the 31st byte on, every list holds 127
threads with different slots, and every survivor makes a copy. A step thus
holds the 127 vectors of the list read and the 127 copies of the list built,
254 of the 255 vectors that can be free. The model counts the vectors of both
lists and the recorded match at the end of each step, and its self-test checks
that the windows reach 254 and never more, with 698 steps that end at 254,
and that a file with one more thread a list is refused.

Each step starts with about a quarter of the 127 vectors of the list two steps
back freed in each bank, and ends with one vector free in all four banks
together. Every bank therefore runs down through two, one and no free entries
while the last copies of a step are allocated. A copy written over a busy
vector gives some thread the slots of another, which differ in slot 0 or in
slots 4 to 7. The 16 "y" windows match on the thread fed by the last restart
entry, whose copies come among the last of their steps, and the eight "z"
windows on the oldest thread of the chain.

A copy of the capture unit whose allocator takes the lower half of one merge
as holding three free entries, whatever its count, was run on 40 merges over
the four banks and the five lower levels of the tree. All 40 fail the
``banks`` run with this file, and 38 passed it before.

Cases of the full-rate backreference review
-------------------------------------------

The B1 cases are model-generated windows on hand-built programs, and the
self-test checks that each one places its threads where the finding needs
them and that the wrong outcome would change the result. Three of them rest
on more than the ports can show.

- B1-10 asks for the close group and the next list's first group to be taken
  by DP in consecutive cycles. In the case of address 0 the list is read
  while it is built, because a looping thread writes its first word early,
  so the next step follows the close marker without a gap. Whether DP took
  the two groups back to back is not visible at the ports. The ``BACKREF``
  that stays is the only live entry of one-word lists, and there the loop
  from DP to the next read lies between the two groups.
- B1-12 asks for DP to be held by the packed-word queue between groups of
  duplicates. ``res_ready`` low stops the engine taking bytes once three
  results wait, which holds the lists at a step boundary, and the
  packed-word queue holds DP only at the close of a list. The file runs its
  lists of duplicates under both, but no port shows a hold of DP.
- B1-16 can be written through the interface: one closure entry saves the
  group start and slot 15 with the group end set at the window's first
  byte. The model keeps that thread, so its list of 129 threads ends the
  window as unverified, and a thread that died on the byte 128 back would
  leave 128 and no match. From release 1.3 the window ends as *list limit*
  (see List-limit ECO).

Cases of the capture read in IF
-------------------------------

The findings C3 are those of the review of the capture read in IF, with the
backreference and empty-group tests in EX (Engine core, sections Instruction
execution, Capture vectors and Backreference history).

The C3-2 windows hold 28 or 29 threads in every list, from anchored lazy
loops, so a list read takes eight words. The ``BACKREF`` of a group of one
byte compares byte p - 1 from list index 0, 4 to 6 or 8 to 10. The self-test
records every compare and checks that the windows hold compares of byte p - 1
from the intended word, more than 129 bytes into the window and behind a list
of more than 16 threads. It also runs each window with two faults and checks
that the result changes: byte p - 129 in place of byte p - 1 for a first-word
compare (a missing forward), and the step's own byte for a later-word compare
(a forward that is not limited to the step before).

A first-word compare needs the forward when its list's first word is read
right after the step before has issued its last slot. The first word of step
p is complete once step p - 1 has passed its first two words, which takes
LR, IF, EX, EP, DP and LW, six cycles, while the eight words of step p - 1
take eight cycles of LR at least. Step p then reads its first word in the
cycle after the last slot of step p - 1, its chunk passes EX in the cycle in
which EP places the close marker of step p - 1, and the history does not
hold byte p - 1 yet. Behind a list of one word, as in the short ``(.)\1``
windows, the first word of the next list comes four cycles after the close
marker, so those windows do not need the forward. Holds of EX or EP delay
both steps alike and do not open a gap. The argument rests on the timing of
the chapter and was not checked against a mutant. It fails only if a later
step's first word reaches LR late for a reason that the chapter does not
give.

The C3-1 windows match with slot 0 alone, so a copy taken from the earlier
thread's vector shows as slots 4 and 5 at the result. The C3-5 cases check
results only. The cycles that a killed lane or the end-of-window read could
lose are not measured.

``config_kept`` is the one file that does not stand alone. It writes only
rule entries and runs the windows of the last configuration of ``config``
over the program that ``config`` left, across the reset between the two
files. That reset lowers both pins, which acts as ``rst_core_n`` alone. The
self-test checks that both files give the same results.

The C3-3 windows run a live loop whose threads fork into two saving copies of
themselves and a plain thread, so lists of 2, 5, 9, 17, 33 and 65 threads
follow each other. DP takes about twice as many entries as LR reads, every
lane passes a saving thread in each word, and each list closes with a tail of
one thread. The winning thread never saves slot 3, and its neighbours in the
lanes do, so a copy taken from the wrong thread shows at the result.

DP writes up to two words a cycle and LW one, so the packed-word queue fills
when the first half of a list makes every survivor, and DP then waits for two
free places of twelve (Engine core, Queues). A copy of the bench that watched
the queue and DP, run with each of the bench's twelve run commands on the RTL
of release 1.8, saw DP held in 5,321 cycles of the ``fanout`` run, 237 of
``fork`` and 8 of ``backpressure``, at most 11 words queued, and no copy
written in a cycle of DP's hold. The timing of the copy writes under a hold
of DP is therefore not exercised by any run.

Capture reads and the program map
---------------------------------

The program map tells IF from a thread's address whether the thread can need
its vector (Engine core, Instruction execution). A bit that is clear where it
should be set moves a needed read to EX. A bit that is set where it should be
clear adds a read that nothing uses, which costs a cycle only when it refuses
the needed read of a later lane in the same bank. The copies take their banks
in turn (Engine core, Capture vectors), so the threads of one list word
normally read different banks, and ``map_timed`` is built to put vectors of
one bank into one word.

Both of its programs are hand-built. Four restart entries each save slot 0
and a slot of their own (4 to 7). Entries 0 and 1 feed two chains of ``ANY``
steps without saves, which end on "z" and on "y", and entries 2 and 3 feed
threads that die on the next byte. Every step therefore makes four copies, the
turn comes back to the same bank at every step, and all vectors of one chain
lie in one bank. A list holds the two chains level by level, the oldest
first, so a full list word holds levels l and l - 1 of both chains. Every
other level, counted from the end of the chain, has a map bit and no save, and
its two threads read vectors of the two chains' banks in IF. The level ahead
of it has no map bit, and its threads carry other vectors of the same banks.
A map that asks for every vector thus refuses both needed reads of nearly
every word, and a map that asks for none makes them in EX.

==============  ======  ============  ========================================
Program         Levels  Full list     Map bits
==============  ======  ============  ========================================
first           40      82 threads    a fork into an entry that adds nothing,
                                      at even addresses
second          25      52 threads    a target in the epsilon region, one
                                      entry a level, at odd addresses
==============  ======  ============  ========================================

The second program's map bits sit at addresses that the first leaves clear,
so a map that keeps the first program's bits makes the second's reads in EX.
Each program runs two windows of 240 to 300 letters from "a" to "h" and a
final "z", which match on the chain 0 thread that started 40 or 25 bytes
before the end. The self-test checks that every word of a full list holds no
map bit or two threads without one ahead of two with one, one of each chain
and on different vectors, and that the two maps share no address.

The file is timed and held to the throughput bound. Its cycles over its cost
sum are also held to 1.12, 5% above the design's 1.0660 in the sign-off's
bench run, and the bench prints them in a ``map ratio`` line. The design
stays above 1.0 because the four copy writes of every step take their banks
ahead of the reads of IF, which moves some needed reads to EX. A copy of the
bench that watched the capture unit counted 2,128 reads of IF refused in this
file, every one by a copy write.

Known misses
------------

A run that fails on the current RTL stays in the run list and is named, with
its first mismatching result, in the sign-off's list of open items
(``tb/pending``). The testbench is locked, and a fault found in it is listed
there, not mended.

No run fails on the RTL of this release. The ``directed``, ``banks`` and
``fanout`` runs fail on the RTL of release 1.5 with the files of Step ends,
full banks and fan-out, whose faults this release mends.
The B1-2 window whose ``MATCH`` is in lane 0 and whose ``BACKREF`` is in lane
1 of the same word (tag 00001f of ``backref``), which the RTL once ended as
*unverified*, passes since the capture read moved to IF.

List-limit ECO
--------------

From release 1.3 a window whose next list would hold more than 128 threads
ends as *list limit* (8'h07) in place of *unverified* (8'h02), as the
interface manual states (Pohutukawa-RXE interface, Results). Every window that
the sections above describe as ending *unverified* at the list limit ends as
*list limit* from that release. Release 1.3 carried the change as patches on
a copy of the tree; from release 1.4 the RTL, model, bench and vectors hold
it. The runs, stimulus and checks are otherwise those of release 1.2.

Two new files run one hand-built program. Rule 0 holds 127 threads from the
fifth byte of the window on, and a byte changes that count. ``J`` adds one
thread and ``L`` two, ``N`` meets a second empty backreference, and ``M`` does
what ``L`` and ``N`` do in one step. ``H`` adds a ``BACKREF`` thread that
compares byte 0 at the next step, which lies beyond the history from byte 129
on. ``Z`` matches. Rule 2 is unanchored and seeds the same threads on ``K``
behind its restart, so that the restart's thread is the 129th, and rule 1
matches on ``Z``. Bytes are counted from 0. ``directed`` reads
``list_limit`` (41 windows) and ``list_limit_last`` (11 windows) after
``directed``, and ``backpressure`` reads ``list_limit_held`` (31 windows)
after ``long`` and ``dedup_held``. No run was added.

``list_limit_last`` puts the thread that meets the second empty backreference
last in every full list, so that the merge walks it in the chunk that closes
its step while the lanes already hold the next step's first slot. It is the
only file in which the merge's cause carries another step's tag than the
lanes' slot (seven windows), and it gives ``N`` alone, ``M`` (either status)
and ``L`` and ``N`` in turn at steps of both parities.

===================  =========================================  =============
File                 Case                                       Tags
===================  =========================================  =============
``list_limit``       list limit alone, at byte 8, as the tree   000001,
                     fills after an ``L`` at byte 1, and with   000003,
                     the restart's thread as the 129th          000005
``list_limit``       no limit, with 128 threads, and with an    000007,
                     ``L`` after a match has cut the list       000008
``list_limit``       replay limit alone, a second empty         000009,
                     backreference and a compare 129 bytes      00000b
                     back
``list_limit``       a compare 128 bytes back, which matches    00000c
``list_limit``       list limit and replay limit in one step    00000d,
                     (``E`` lines)                              00000f to
                                                                000011,
                                                                000014
``list_limit``       list limit on the last byte                000012
``list_limit``       a replay limit on the last byte, and an    000015,
                     ``H`` there, which gives no match          000016
                     because its compare would come after the
                     window
``list_limit``       a candidate after a list-limit,            000002,
                     unverified or ``E`` window                 000004,
                                                                00000a,
                                                                00000e
``list_limit``       limits met in turn, where the earlier      000017 to
                     step decides (below)                       00001e
``list_limit``       the list limit met late in a step, and a   00001f to
                     replay limit in the next step met by an    000026
                     early thread of its list (below)
``list_limit``       as above, with a list that the merge       000027 to
                     writes at half the lanes' pace, so that    000029
                     the replay cause comes first (below)
``list_limit_held``  a result held with ``res_ready`` low       000002,
                     (``H`` lines)                              000009
``list_limit_held``  ``rst_core_n`` in mid-window (``C``        00000e,
                     lines)                                     000017
===================  =========================================  =============

=======  ===================================================  ========
Tag      Limits                                               Expected
=======  ===================================================  ========
000017   ``N`` at byte 8, ``L`` at byte 9                     8'h02
000018   ``L`` at byte 8, ``N`` at byte 9                     8'h07
000019   ``H`` at byte 128, a history limit at 129 and        8'h02
         ``L`` at 130
00001a   ``L`` at byte 120, a history limit at 130            8'h07
00001b   ``J`` at byte 120 and ``H`` at 128, so 129 threads   8'h07
         at step 128, and a history limit at 129
00001c   ``J`` at byte 8 and ``H`` at 20, so 129 threads at   8'h07
         step 20, and a compare at 21 that passes
00001d   as 00001c, with ``N`` at byte 21                     8'h07
00001e   ``J`` at byte 8, and ``N`` at 9 with 128 threads     8'h02
00001f   ``L`` at byte 11, the 129th thread the restart's,    8'h07
         and ``N`` at 12 met by the 8th thread
000020   as 00001f with ``J``, 128 threads                    8'h02
000021   ``J`` at 11 and ``H`` at 131, and a history limit    8'h07
         at 132 met by the 9th thread
000022   as 000021 with 128 threads                           8'h02
000023   ``L`` at byte 8, ``N`` at 9 met by the 67th thread   8'h07
000024   as 000023 with ``J``, 128 threads                    8'h02
000025   ``J`` at 8 and ``H`` at 128, and a history limit at  8'h07
         129 met by the 68th thread
000026   ``L`` at byte 8, ``N`` at 9 met by the 125th thread  8'h07
=======  ===================================================  ========

In 00001f to 000026 the step after the list limit starts on the first words of
the list while the step before is still writing its last threads, so the
replay cause can reach the sequencer first. The controls, of the same shape
with 128 threads, take the replay limit's 8'h02.

In 00001f to 000026 the list limit still reached the sequencer no later than
the replay cause, so they passed with the sequencer's wait for an open list
taken out. Tags 000027 to 000029 slow the merge: every kept thread of their
lists comes with a duplicate that the live-pair table drops, so the merge
takes two queue entries for each thread and falls behind the lanes. In 000027
(8'h07) the second empty backreference of step 9 reaches the sequencer one
cycle before step 8's 129th thread is taken, in 000028 (8'h02) the same cause
meets a list of 127 threads, and in 000029 (8'h07) the cause and the 129th
thread come in one cycle. These shapes hang on exact cycle counts, so a change
of the pipeline's timing can leave them passing without reaching the wait.

The ECO's bench reads three new kinds of vector line. A tag names a candidate
of the same file, and a line whose tag has no candidate fails the file.

=================  ==========================================================
Line               Meaning
=================  ==========================================================
``E WORD``         The expected result of the word's tag, which passes with
                   status 8'h02 or 8'h07 and every slot 16'hFFFF and fails
                   otherwise. A file whose word is not of that form is
                   refused.
``H TAG N``        ``res_ready`` held low for N core cycles from the cycle in
                   which the last result ahead of TAG leaves.
``C TAG B N``      ``res_ready`` held low from the same point, the payload
                   stopped after B beats of TAG's packet (1 to the packet's
                   beats), and ``rst_core_n`` pulsed N core cycles after that
                   beat. The window, its result and the queued candidates
                   are lost, and the stream resumes as after the pulses of
                   ``reset_core`` (see Resets in mid-traffic).
=================  ==========================================================

The model writes an ``E`` line for a window one of whose steps meets the list
limit and a replay limit together, where the interface allows either status.
A run with ``E`` results prints the statuses that they took in an
``either results`` line. The longest ``H`` or ``C`` hold of a file counts as a
hold of the run's stimulus in the file's watchdog limit (see Watchdog).

In ``list_limit_held`` the ``H`` lines hold the 8'h07 result of tag 000002,
and the match of tag 000009 with 8'h07 results queued behind it, for 2,000
cycles. The ``C`` lines stop the payload after three beats of tag 00000e and
four beats of tag 000017, and pulse ``rst_core_n`` 3,000 cycles later. A copy
of the bench with a port monitor saw ``res_valid`` low at the first pulse,
while the window drained its stopped packet after the limit, and the 8'h07
result offered and held at the second. The two pulses lose seven candidates
in all.

An ``E`` line was seen to fail on a match window and on a no-match window, and
an ``E`` word with status 8'h01 was refused. Copies of the files with every
8'h02 and 8'h07 ``R`` line turned into an ``E`` line passed with both statuses
taken. An ``H`` line with an unknown tag and a ``C`` line with more beats than
its packet failed their files, and a missing ``+cases`` folder failed the
run.

Five expected results of release 1.2's files change from 8'h02 to 8'h07, and
no other ``R`` line changes. The release 1.2 bench fails on exactly these five
on the patched RTL.

=============  ======  =======================================================
File           Tag     Note
=============  ======  =======================================================
``backref``    00000b  ``(a+)b\1`` on 160 "a", one live thread per start,
                       list limit
``backref``    000024  s = b beside 128 live leaves, the staying ``BACKREF``
                       as the 129th thread (B1-16)
``errors``     010015  130 threads in the list of leaves, list limit (B1-11)
``errors``     010017  list limit again (B1-11)
``fork``       000008  129 threads in the second list of leaves, list limit
=============  ======  =======================================================

On the first ECO the sign-off's bench run of the patched copy passed 11 of
the 12 runs, and ``directed`` failed on tag 00001b of ``list_limit``, the
26th result of its second file, with 8'h02 where the interface gives 8'h07.
Its step 128 meets the list limit, and the history limit of the added
``BACKREF`` would come one byte later, at step 129. The first step that meets
a limit decides (Pohutukawa-RXE interface, Results), so the status is *list
limit*. The list of step 128 closed past the limit in the cycle that the
history limit of step 129 reached the sequencer, and the RTL paired the two
causes by cycle (Design review, List-limit ECO review, finding E2). With the
sequencer's fix every run of the patched copy passes. Every ``E`` result took
8'h02, five in ``directed`` and one in ``backpressure``, and the figures are
those of release 1.2. The 12 runs take about 18 to 23 s of simulation in all,
against the 40 s that the sign-off aims at. The same bench on the release 1.2
RTL fails on 20 results in ``directed``, ``backpressure``, ``backref``,
``errors`` and ``fork``, each of them 8'h02 where 8'h07 is expected, and its
``E`` results pass.

The following is not covered:

- A list limit in the first list of a window cannot be reached, because that
  list is one closure, of at most 32 entries and one empty expansion.
- The ``C`` lines pulse ``rst_core_n`` only, and no ``rst_pb_n`` variant was
  written. A window cut by that pin may end *aborted* (see Resets in
  mid-traffic), which the bench would accept.
- A bad candidate whose packet has the wrong length keeps its status, but the
  model refuses such a stream, so no vector file holds one.
- ``clk_pb`` runs at 1.0 ns and never stops, and a reset pin is held for at
  least 20 core cycles, so neither the hold of 10 ``clk_pb`` cycles on a slow
  clock nor a stopped ``clk_pb`` is simulated.
- After ``rst_core_n`` the payload stream restarts at a packet boundary, so a
  source that goes on with the rest of a cut packet is not simulated.

Clock gates
-----------

The clock gates of release 1.4 change no value that any unit reads, so the
bench's figures stay those of release 1.3 (40,251 cycles of ``workload``,
``step_cost_ratio`` 1.0211, ``step_cost_ratio_backref`` 1.211). Two own checks
hold the change.

``make lockstep`` runs each of the bench's twelve runs with the RTL of
6765fa0, the last commit without the new gates, beside the current RTL,
driven from the same ports. It compares every register of the two designs on
the edge opposite its own, from the first edge after its domain's reset is
known low, and fails on a register that differs, on a register that has no
counterpart, on a run that does not finish and on a list line that it cannot
read. ``tests/cases/lockstep_stale.txt`` maps the registers that moved into
generate blocks and names 23 that may differ or have no counterpart, each
with the reason that no reader sees the difference: gated registers that keep
their last write between writes (the capture unit's write fields, the merge's
tail words past the count), and gated registers that load in the power-up
cycles where the base design holds x until its first write. A copy of the
base RTL whose pending pointer in the formatter is written only on a match
passes the bench and fails the check (``tests/test_lockstep.py``).

``make gating-rule`` holds the register-bank table of a layout
(``make register-banks``) to the rule of Power and clocking: every register
bank of 8 bits or more that holds in at least half of the workload's cycles is
gated or named as left ungated, every name still matches such a bank, and the
netlist's gates are as many as the chapter states. It failed on release 1.3's
table with 58 banks neither gated nor named, and passes on release 1.4's.
``make signoff`` runs the gating rule.

The lockstep check compares registers cycle by cycle, so it holds only a
change that keeps every register in its cycle. The lanes of five candidates a
cycle (release 1.5) move the lanes', EP's and DP's registers to other cycles by
design, and a comparison with release 1.4's RTL would fail on them, while a
comparison of the new RTL with itself would pass on nothing. The check is
therefore no longer part of CI or of ``make signoff``. It stays a tool for the
next change of that kind: ``make lockstep LOCKSTEP_BASE=COMMIT`` compares the
RTL with that commit's, and without a commit it fails and says so. It last ran
in release 1.4, against 6765fa0, and passed there.

Wide lanes
----------

Each lane passes up to five candidates a cycle and the chunk has 24 positions
(Engine core, Instruction execution). Function at the ports is unchanged, so
every vector file and expected result stands, and two new files, run in
``directed``, reach the new cases:

- ``wide_lanes.vec`` (89 windows, untimed): threads with 3 to 33 successors
  (closures of 5, 6, 10 and 32 entries, two closure segments, a stay
  candidate before a closure), duplicates across lanes and against the
  bitmap, 20 copies in one cycle, lists of exactly 128 and of 129, a ``MATCH``
  inside a wide slot, the walker in a wide closure, a group 127 and 128 bytes
  back, and ``(a.|a)\1x``, whose stay and pass candidates meet another
  thread's at an address that is not live.
- ``wide_cut.vec`` (88 windows, untimed): chunks that the banks cut at every
  position from 4 to 22 with the cut candidate needed by the result, empty
  groups walked ahead of later candidates of their chunk in lane and restart
  positions, and a forked ``BACKREF`` in lane 2 beside an invalid first
  closure entry.

Both files pass on the RTL of release 1.4 as well as on the current RTL. Their
builders check every window against the model and the translator's windows
against Python's ``re``, and ``wide_cut``'s builder also checks from the
model's chunk trace that each cut falls at the position its comment names
(``tests/test_model.py``; the check was seen to fail when two idle threads
shared one address and a cut moved from position 17 to 12).

The sign-off's draw of mutants on the wide RTL left four mutants of the new
lines alive on the bench without ``wide_cut.vec``. The sign-off's mutated
build (``+signoff_mutant``) fails the ``directed`` run with the file on each:

====  ==========================================================  ==================
Id    Mutant                                                      Window that fails
====  ==========================================================  ==================
6     the valid test of lane 2's first closure entry behind two   tags 000053, 000057
      direct segments stuck at 1
31    the blocking of positions behind an empty group stuck off   tag 00002b
93    the walker's test for earlier needs inverted                watchdog at 32 of 88
100   the completion test ignores position 17                     tag 000046
====  ==========================================================  ==================

Survivor 20 of release 1.8's draw and survivor 21 of release 1.9's, the
``check`` mark of a head entry in DP's duplicate term, are the equivalent
mutant argued under Mutants.

``make cycle-causes`` sorts the core's cycles of the ``backref`` and
``workload`` runs by cause with ``tb/rxe_cycle_causes.sv`` beside the bench
(run record "Backreference throughput"). ``scripts/cycle_causes.py`` fails on
a log without the bench's verdict, on a cause it does not know and on a vector
file without windows (``tests/test_cycle_causes.py``).

Step ends, full banks and fan-out
---------------------------------

Six files hold the cases of a step that follows a short step or one that a
``MATCH`` ended, of lists that hold every capture vector, of an entry at a
``BACKREF`` already passed, of threads with several successors, and of lists
of exactly 128 threads whose close marker comes late. Their
builders check the cases named below against the model, and
``tests/test_model.py`` checks that the files are current.

==================  ========  =======  ===============================================
File                Run       Windows  Content
==================  ========  =======  ===============================================
``short_step``      directed  61       Every byte in a beat of its own, followed by
                                       2 to 20 beats whose ``pay_tkeep`` is 0, the
                                       last of them with ``pay_tlast``. A program
                                       that saves slot 0 on "c" and slot 1 on the
                                       way to a ``MATCH_END`` ("acccc" gives 4 and
                                       5), ``ab*`` on "xabbb" (1 and 5), five more
                                       rules of one or two list words, and 48
                                       windows of 12 random rules over "a" to "c".
``killed_step``     directed  155      Live forks over "a" and "b" with a ``MATCH``
                                       after "b": "aaabab" (slots 6 and 7 are 4
                                       and 5, from the end-of-window read), 1 to
                                       20 leading "a" before five tails (lists of
                                       up to 116 threads, and ten windows that
                                       meet the list limit) and three random
                                       texts. Twelve variants of that program
                                       with drawn ranges, saves and addresses,
                                       six windows each, and six random programs
                                       of live forks with two ``MATCH``
                                       instructions, four windows each. Every
                                       drawn window has a ``MATCH`` in the first
                                       word of a list that the step before at
                                       least tripled, ahead of a byte step.
``full_banks``      banks     11       A live ``ANY`` that saves on every step and
                                       gains one thread a byte, beside a copy
                                       that the dedup drops. Windows of 40 and
                                       100 bytes and four of 126 end in *no
                                       match* (253 vectors at 126). Three of 127
                                       bytes and one of 128 hold all 255
                                       vectors, and one of 30 bytes follows.
``passed_backref``  directed  36       An entry at the ``BACKREF`` that its
                                       group's expansion passed, which saves slots
                                       3 and 15, 2 and 15, or 3, so that the group
                                       is no longer empty, two controls whose
                                       group stays empty, and an unanchored copy,
                                       each on six texts ("aax" is *no match*).
``fanout_timed``    fanout    13       ``ANY`` steps without saves into closures of
                                       5, 2, 3 and 4 entries, a program each: 30
                                       threads a list over 120, 1,100 and 200 bytes
                                       of "w", then 24 over 200 and 1,450 bytes.
                                       Then forking ``ANY`` steps, instruction i
                                       to 2i and 2i + 1 modulo T, for T of 48, 64,
                                       80 and 94 over 300 bytes each: the first
                                       half of every full list makes all its
                                       survivors. Then the same for T of 48 and
                                       94 at live addresses, every thread of
                                       vector 0 (K = 73,179).
``list_full``       directed  48       Lists of exactly 128 threads whose close marker
                                       reaches DP after their 32nd word, at six
                                       payload paces (back to back, one byte a beat
                                       30 or 60 beats apart, and 8-, 4- and 2-byte
                                       beats between quiet beats). Every window ends
                                       *match*.
``live_restart``    directed  6        An unanchored rule whose restart names a live
                                       ``RANGE`` with vector 0 on every byte, beside
                                       four trees of 24 live leaves, a vector each,
                                       whose last leaves reach the same ``RANGE``,
                                       and 27, 26 or 25 plain loops. The first
                                       tree's vector is the step's pointer, so the
                                       restart's thread is a pair that the bitmap
                                       does not hold: with 27 loops it is the 129th
                                       thread (*list limit*), with 26 the lists
                                       hold 128, and with 25 the window matches.
==================  ========  =======  ===============================================

The model counts the vectors of both lists but not the bank that a copy
reserves when the dedup drops it (Engine core, Capture vectors). The 127-byte
windows of ``full_banks`` fill every vector and still have such a copy to
place, so they are written as *unverified* (8'h02), which the capture unit's
256-cycle time-out gives. The 128-byte window can meet the list limit in the
same step and is written as an ``E`` line. The builder refuses a starved
window that does not hold exactly 255 vectors.

``fanout_timed`` is held to the throughput bound and, in its ``fanout ratio``
line, to 1.05 cycles per unit of cost, the workload's limit. Each program's
configuration is written between windows while the engine is idle, about 125
cycles that count against the ratio, so each closure program runs a long
window after its short one, and each forking program writes only the words
and rule entries that differ from the program before. The writes then weigh
about 1% of K.

The first four files fail on the RTL of release 1.5 (7af9077), in the
sign-off's run of lock, design and bench with these files and in each file's
run alone with the same bench:

==================  ===================================================================
File                Result on the RTL of release 1.5
==================  ===================================================================
``short_step``      18 of 61 results differ, the first tag 000001 with slots 2 and 3
                    for 4 and 5
``killed_step``     21 of 155 results differ, 9 of them in the drawn variants and none
                    in the random programs, the first tag 000001 with slots 6 and 7
                    at 2 and 3 for 4 and 5
``full_banks``      watchdog after 37,000 silent cycles, with 3 of 11 results, in
                    tag 000004 (127 bytes)
``passed_backref``  8 of 36 results differ, the first tag 000001 *match* for
                    *no match*
==================  ===================================================================

The other two fail on the RTL of release 1.7 (9928b01), in the sign-off's run
of design and bench and in each file's run alone:

==================  ===================================================================
File                Result on the RTL of release 1.7
==================  ===================================================================
``fanout_timed``    69,369 cycles within the bound of 95,104, but a fanout ratio of
                    1.1101: the windows of five successors take 1.13 to 1.14 times
                    their cost, and the forking lists of 48, 64, 80 and 94 threads
                    1.11, 1.20, 1.26 and 1.30 times
``list_full``       5 of 48 results differ, tags 000014 to 000018, *no match* for
                    *match*
==================  ===================================================================

With DP's take of eight unmarked entries and the packed-word queue of 12
words (Engine core, Packing and the list write), and with EP's drop of the
step pointer's pairs at live addresses (Engine core, Epsilon expansion and
dedup), ``fanout_timed`` takes 74,114 cycles, a fanout ratio of 1.0128, and
the ``fanout`` run passes (bench run of release 1.9's RTL):

=======================  ==========  ==========  ===========
Window                   Cost        Cycles      Cycles/cost
=======================  ==========  ==========  ===========
5 entries, 120 bytes     965         977         1.012
5 entries, 1,100 bytes   8,805       8,814       1.001
5 entries, 200 bytes     1,605       1,614       1.006
2 entries, 1,450 bytes   8,706       8,712       1.001
3 entries, 1,450 bytes   8,706       8,714       1.001
4 entries, 1,450 bytes   8,706       8,714       1.001
forking, 48 threads      3,578       3,658       1.022
forking, 64 threads      4,758       4,809       1.011
forking, 80 threads      5,934       5,999       1.011
forking, 94 threads      7,110       7,187       1.011
live forking, 48         3,578       3,679       1.028
live forking, 94         7,110       7,204       1.013
=======================  ==========  ==========  ===========

The cycles of each window count from the result before, so they include the
configuration written ahead of it. With the word count of DP and of the step
widened to six bits, ``list_full`` passes at seeds 1 to 5.

On the RTL of release 1.8 (6088e4e), which passes every live candidate
without a save to DP marked, ``fanout_timed`` takes 84,394 cycles, within the
bound, but a fanout ratio of 1.1533: the live forking lists of 48 and 94
threads take 7,214 and 13,949 cycles, 2.02 and 1.96 times their cost, and
the other windows take what they take now. ``live_restart`` passes on that
RTL, since its DP checks every live pair. It is written against the step
pointer's flag of the restart positions: a copy of the RTL that gives those
positions the flag whatever the step's pointer fails it, with 2 of 6 results
*no match* for *list limit* (tags 000001 and 000002), and passes every other
file of the bench. Two more copies were run on the bench: one that lets every
live position without a save go by the bitmap fails ``backref``, ``fork``,
``directed``, ``backpressure`` and both reset runs, and one that lets such
positions go by it whatever their saves fails ``backref``, ``fork``,
``directed`` and ``backpressure``.

``fanout_vectors`` is not in the sign-off bench, because the engine misses
the cost formula on it (README, Open points). It holds forking lists of 96
threads at live addresses, entered on "s" by a ``RANGE`` that saves slot 0,
so that each "s" starts a vector of its own: 2, 3, 6 and 12 vectors over
300 bytes of "w" (K = 30,084). It is run on the bench's ``fanout`` test
under the name ``fanout_timed.vec``, which the bench times. On release 1.9's
RTL it takes 1.6288 times its cost, 1.40, 1.56, 1.72 and 1.84 times by
window; on release 1.8's RTL it took 1.95 to 1.96 times in every window.
