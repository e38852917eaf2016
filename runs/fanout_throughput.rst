Fan-out throughput
==================

``fanout_timed`` holds lists of 30 or 24 threads whose ``ANY`` steps lead into
closures of 5, 2, 3 or 4 entries, without saves. The specification allows
max(ceil(T / 4), 6) cycles for each list read, and the ``fanout`` run holds
the file to 1.05 cycles per unit of cost. The first mend, in which EP's cut
and take test count only the positions that are not premarked, with the
survivor queue of 16 entries, took 53,078 cycles, a fanout ratio of 1.3435. A survivor queue of 32 entries
had reached 1.0425 in the bench, but synthesis then gave -2 ps at SS against
+26 ps and 110,298 cells against 100,131, and the routed layout missed setup
by 46 ps after the eco rounds, so it was not taken.

Cause
-----

Every survivor of such a list comes from its first words. The later words
only repeat addresses already in the next list. ``make cycle-causes`` was run
on the file with ``tb/rxe_cycle_causes.sv``, which had stopped at elaboration
on a signal that EP no longer has and now reads EP's room test. A trace of
EP's room test and the queue, cycle by cycle, shows the steady state of each
window.

Lists of 30 threads repeat every 12 cycles against a cost of 8. The first
chunk brings 20 survivors while the queue still holds the close marker of the
list before, so 15 are placed, then 1, then 4, and EX is held for two cycles.
The second chunk brings 10 survivors beside 10 premarked duplicates and is
placed 4, 4 and 2 at a time, two more cycles. The six chunks that follow hold
only duplicates, so DP empties the queue and waits three cycles for the next
list, and then spends a cycle on its close marker alone.

Lists of 24 threads need 24 survivors and a close marker, 25 entries, and DP
takes four a cycle and stops at a marker, so every list costs seven DP cycles
against six. Their first chunks bring 8, 8 and 8 survivors (two successors),
12 and 12 (three) or 16 and 8 (four), which hold EX for one, two and two
cycles a list.

=================  ======  ======  =======  ========
Long window        Cost    Cycles  Advance  EP queue
=================  ======  ======  =======  ========
5 entries          8,805   13,209  8,802    4,400
2 entries          8,706   10,157  8,694    1,448
3 entries          8,706   11,609  8,699    2,899
4 entries          8,706   11,609  8,701    2,899
=================  ======  ======  =======  ========

The columns come from ``CAUSES`` lines of the cycle-causes module, which count
the window from its first step, three cycles fewer than the bench.

Changes
-------

Each change is a commit of its own, measured by the simulator on the bench's
runs and by synthesis's timing estimate at SS, with clock trees:

=========================================  ======  ==========  =======  ======
Step                                       Fanout  Workload    Cells    Slack
=========================================  ======  ==========  =======  ======
first mend, queue of 16 entries            1.3435  0.9701      100,131  +26 ps
queue of 24 entries, head registers, OR    1.1984  0.9700      100,402  +25 ps
close marker as DP's fifth entry           1.1151  0.9459      104,178  +23 ps
room counts DP's takes of the cycle        1.0842  0.9458      103,398  +15 ps
premark against the chunk in EP            1.0425  0.9458      106,666  +20 ps
restart positions left out of the premark  1.0425  0.9458      104,355  +24 ps
=========================================  ======  ==========  =======  ======

- The queue has 24 entries, enough for a whole chunk in an empty queue. Each
  of DP's five head positions keeps its own slot register, so the reads need
  no wrap at 24, and each slot ORs the survivor that it selects, since no two
  ranks are equal.
- A close marker right behind four survivors is taken in the same cycle, so a
  list of 24 threads takes six DP cycles.
- The slots that DP reads in a cycle count as free for EP in that cycle.
- EP takes a chunk only in a cycle that places the whole of its own, so the
  addresses that chunk needs are marked at the same edge. The next chunk's
  duplicates of them are premarked as it is taken and leave the room test.
  The restart positions are left out of that map, which took 2,311 cells
  and changed no cycle of any run.

The lists of 24 threads now keep to their cost. A list of 30 pushes 20 and
then 10 survivors while DP takes four a cycle, which would need 26 entries,
so each such list is held for one cycle in EX and takes 9 cycles against 8.

=================  ======  ======  =======  ========
Long window        Cost    Cycles  Advance  EP queue
=================  ======  ======  =======  ========
5 entries          8,805   9,912   8,802    1,101
2 entries          8,706   8,709   8,691    0
3 entries          8,706   8,711   8,699    0
4 entries          8,706   8,711   8,700    0
=================  ======  ======  =======  ========

Results
-------

``signoff run signoff/rxe_engine.toml --only lock,design,bench,coverage,mutants``
on the last commit passes all twelve runs, with the rows of the fanout run and
of the checks that waited for it taken out of ``tb/pending``. Coverage gives
99.0% of lines and 97.2% of branches, and the mutants check catches 29 of 30
mutants (survivor 20, the equivalent one) and 20 of 20 in control logic.

==================  ==============  ==============
Figure              First mend      24 entries
==================  ==============  ==============
fanout ratio        1.3435          1.0425
fanout_timed        53,078 cycles   41,186 cycles
step_cost_ratio     0.9701          0.9458
backref ratio       1.0199          1.0109
map ratio           1.0660          1.0653
==================  ==============  ==============

Synthesis of each RTL in the same build folder gives 100,131 cells and +26 ps
for the first mend, and 104,355 cells and +24 ps for the last step, 2 ps less
slack and 4.2% more cells. The latest path is EP's write of a survivor into
the queue, as before.

The earlier queue of 32 entries and other forms of this change were
synthesized and simulated, the latter from the RTL before the restart positions
were left out:

=============================================  ======  =======  ======
Form                                           Fanout  Cells    Slack
=============================================  ======  =======  ======
32 entries, close as fifth entry (run r16c)    1.0425  110,298  -2 ps
premark from the bitmap's next value           1.0425  102,984  +16 ps
premark from EP's lookup of the bitmap         1.0425  103,502  -7 ps
queue written before the cut                   1.0425  106,003  +20 ps
26 entries                                     1.0117  108,414  +17 ps
=============================================  ======  =======  ======

The premark from the bitmap's next value puts the cut of EP in front of the
lookup of the chunk's addresses, and in two other textual forms of it the
estimate fell to +1 and +5 ps on that path. The lookup in EP puts the bitmap
in front of the decision to take a chunk. Synthesis also moves with changes
off the latest path: the close marker's fifth entry alone added 3,776 cells
and moved the latest path to the walker's fetch, which none of these changes
touches.

Placement
---------

Both RTLs were taken through the flow's stages up to the global routes
(four threads) in the same checkout, the first mend in a build folder of its own.
The worst setup slack at SS as each stage's log gives it:

=================================  ================  ================
Stage                              First mend        24 entries
=================================  ================  ================
placement, ideal clocks            +34.1 ps          +18.5 ps
clock tree                         -1.3 ps           +5.2 ps
global routes, before the repair   -30.4 ps          -41.3 ps
global routes, after the repair    -70.9 ps          +12.9 ps
design area after placement        23,430 um2, 50%   23,734 um2, 51%
=================================  ================  ================

The five worst paths of the new RTL end at ``u_merge.unverified`` (+18.5 ps,
from DP's head register through the live-pair check and the list count), at
``u_merge.premarked[19]`` (+20.6 ps, from a program copy through the lanes)
and in the survivor queue (+20.8 ps, from EP's chunk registers). Those of
the first mend end at ``premarked`` and in the queue from +34.1 ps. The placement
therefore loses about 15 ps where synthesis lost 2 ps, on the paths that the
change lengthens (the queue's write, DP's heads) and on one that it does not
touch (the program copies into ``premarked``). The later stages move by more
than that in either direction, and the repair of the global routes ended 84
ps apart, with the first mend the worse. No stage after the global routes was run.

Later runs
----------

The rest of the flow, the sign-off and the gate-level runs of this RTL are
in the release record 1.6 (runs r16e to r16h): the queue's RTL with the
flow of run r16b ended at +15.6 ps (r16e), and with the repair after hold
buffering left without length buffers at +23.0 ps (r16f). On r16f's final
netlist the bench's 24 gate-level runs passed, and the sign-off's RTL check
failed on DP's reads of the queue at head codes that no reachable state
holds, which a copy of the queue padded to 32 slots mends. The lockstep check was not run
(the changes move the survivor queue's registers by design).

Cost of the mend
----------------

The step table above rests on one synthesis of each step, and synthesis
draws its cells anew with any change of the text or of its seed. The same
RTL (the released one) gave 103,957, 104,304, 106,116 and 106,028 cells at
seeds 0 to 3, and the RTL before the mend 99,490, 97,719, 97,496 and 99,034,
so the mend costs about 6,700 cells on the mean, not 4,200. A synthesis at a
clock of 3 ns, where timing repair does next to nothing, gives the size of
the logic itself (relaxed below), and each part was measured against the RTL
without it:

===============================================  =============
Part                                             Relaxed cells
===============================================  =============
premark against the chunk, as a whole            5,247
of that, the map of every address EP needs       2,492
survivor queue of 24 entries against 16          2,865
close marker as DP's fifth entry                 272 to 669
===============================================  =============

The fifth entry reads one bit through a fifth slot register, and its 3,776
cells in the step table were the draw. Without it the fanout ratio is 1.1676,
and without the premark 1.2601, so both stay. The cheapest form found keeps
the premark but compares each position of the loading chunk with EP's needed
positions at the same lane index (80 compares of seven bits) instead of the
map, and leaves the restart positions out of the premark. A lane that repeats
a closure already in EP holds its entries at the same index, so every bench
run takes exactly the cycles that it took before, and every premark that the
compares set was set before.

===================================  ==============  ==============
Figure                               Released RTL    Same-index form
===================================  ==============  ==============
cells at the flow's seed             103,957         100,916
setup estimate at SS, trees          +22 ps          +9 ps
cells, mean of seeds 0 to 3          105,101         101,850
setup estimate, mean of seeds        +16.8 ps        +22.5 ps
relaxed cells                        95,969          93,930
bench                                16 of 16        16 of 16, equal cycles
===================================  ==============  ==============

Other forms kept every cycle and came out larger at the flow's seed (the
restart positions alone 104,476 cells, the queue's tail folded into the rank
108,278, EP's live bits looked up as the chunk loads 105,877), and queues of
23 and 22 entries changed three runs' cycles and added cells. The layout of
the same-index form (run r16k in the release record 1.6) met the cell
ceiling and read +22.9 ps of setup at SS in the sign-off, under the goal of
25 ps, on EP's write into the survivor queue. It was not taken. A change of
less than about 2,000 cells cannot be judged on one synthesis, so the next
ones are to be judged on the relaxed count and several seeds.

Synthesis at high effort, which also builds at medium and keeps the better by
its own estimate, then gave 98,635 cells for the released RTL and 98,602 for
the same-index form, so the form no longer decides the ceiling. The released
RTL laid out with the better setup after the global route (+29.2 ps against
+6.3 ps, runs r16q and r16p in the release record 1.7), and release 1.7
keeps it.

Forking lists
-------------

Forking lists whose first half makes every survivor (instruction i to 2i and
2i + 1 modulo T, for T of 48 to 94) still took 1.11 to 1.30 times their cost
on release 1.7's RTL, and the lists of 30 threads 9 cycles for 8: the first
half made survivors faster than DP took them, and DP waited while the second
half made duplicates. LW's word a cycle is the formula's rate, so only a
backlog of about T / 2 entries lets the lanes pass the second half while the
first half's survivors are written. Release 1.8 lets DP take eight unmarked
entries a cycle into a packed-word queue of 12 words, and the file, with
those lists added, takes 1.0118 times its cost (release record 1.8).

Forking lists at live addresses
-------------------------------

The same forking lists at backreference-live addresses took 1.98 times their
cost on the RTL of releases 1.7 and 1.8, since EP passed every live candidate
on and DP checks four marked entries a cycle. Release 1.9 lets EP drop the
duplicates that hold the step's pointer, so that lists whose live threads
hold one vector, as all do before a window's first save, take 1.028 and
1.013 times their cost at 48 and 94 threads. Forking lists of 96 live threads
of 2 to 12 vectors take 1.40 to 1.84 times theirs, a miss of the formula
listed in the README (release record 1.9).
