Timing
------

The engine has two clocks that never share a source in function. ``clk_core``
runs the descriptor decoder, the matching core, the FIFO's read side and the
result formatter. ``clk_pb`` runs only the write side of the payload FIFO. The
two meet in the payload FIFO and nowhere else. Each mode has its own
constraint file, ``constraints/func.sdc`` and ``constraints/shift.sdc``, in ps
and fF as the ASAP7 libraries are.

Clocks by mode
~~~~~~~~~~~~~~

=======  ============  ===========  =============  ============  =========
Mode     Clock         Period (ps)  Setup unc.     Hold unc.     scan_en
=======  ============  ===========  =============  ============  =========
func     ``clk_core``  1250         38             8             0
func     ``clk_pb``    1000         30             8             0
shift    ``clk_core``  10000        38             8             1
shift    ``clk_pb``    10000        38             8             1
=======  ============  ===========  =============  ============  =========

The setup uncertainty is 3% of the functional period and stands for jitter
and the margin that is kept after the clock tree. Once the tree is built the
clocks are propagated, so skew is timed and not budgeted. In shift the tester
drives both clock pins from one source, and the two clocks are timed as one
phase.

The block signs off with at least +25 ps of setup slack at SS and +5 ps of
hold slack at FF, on top of the uncertainty, so that a re-synthesis or a
change of placement does not bring a path to zero.

Cells and nets are derated by 5% early and late. The SRAM macros have a
typical view only, so their delays are derated by 10% each way. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF.

``scan_en`` is the only pin held by case analysis: 0 in func, 1 in shift. The
resets are never held, so their paths are bounded in both modes.

Port budgets
~~~~~~~~~~~~

An external delay counts from the mean clock arrival at the registers, not
from the clock pin, so a budget does not move when the clock tree changes.
Before the tree exists the mean arrival is the ideal edge. The flow reads the
constraints again after the tree is built, so that the repair steps see the
budgets against the real arrival. Every minimum external delay is 0.

=========================  ==========  ========  ========  =========  ===========
Ports                      Clock       Kind      Outside   Inside     Source
=========================  ==========  ========  ========  =========  ===========
``desc_valid, desc_data``  clk_core    input     500       712        limits
``res_ready``              clk_core    input     500       712        limits
``res_valid, res_data``    clk_core    output    560       652        limits
``desc_ready``             clk_core    output    560       652        limits
``pay_t*`` inputs          clk_pb      input     400       570        limits
``pay_tready``             clk_pb      output    450       520        limits
``scan_in[0]`` (func)      clk_pb      input     400       570        project
``scan_in[7:1]`` (func)    clk_core    input     400       812        project
``scan_out`` (func)        clk_core    output    560       652        project
``scan_in[0]`` (shift)     clk_pb      input     2500      7462       limits
``scan_in[7:1]`` (shift)   clk_core    input     2500      7462       limits
``scan_out`` (shift)       clk_core    output    2500      7462       limits
=========================  ==========  ========  ========  =========  ===========

Times are in ps. The inside share is the period less the outside share and
the setup uncertainty. Rows marked "limits" come from the specification's
locked limits. The others, the scan ports in func and the functional ports in
shift, are set by the project.

The budgets of the three ready signals are derived as follows:

- ``desc_ready`` travels back to the prefilter like a result, so it takes the
  result budget of 560 ps. It comes from registers only, because a
  configuration descriptor waits in a holding register rather than at the
  port, so no path runs through the block from input to output.
- ``res_ready`` comes from a register of the consumer over the same kind of
  path as a descriptor, so it takes the descriptor budget of 500 ps.
- ``pay_tready`` comes from the FIFO's pointer registers through a 4-bit
  compare and the reset gate. The packet buffer decodes it before it moves
  its read pointer, so it gets 450 ps of the 1000 ps cycle, 50 ps more than
  its own outputs take.

In shift, the functional ports keep their functional budgets against the
10000 ps clocks. Chain 0 begins with ``clk_pb`` registers, so ``scan_in[0]``
is timed against ``clk_pb`` in both modes. Every chain ends in ``clk_core``.

Exceptions
~~~~~~~~~~

The constraints hold no multicycle path, no clock group and no disabled arc.
Every exception has its reason beside it in the file.

==========================================  ==========================  =======
Exception                                   Paths                       Bound
==========================================  ==========================  =======
``set_max_delay -ignore_clock_latency``     reset pins to the reset     1000 ps
                                            synchronizers
``set_false_path -hold``                    the same                    none
``set_max_delay -ignore_clock_latency``     ``clk_pb`` to ``clk_core``  1000 ps
                                            and back
``set_false_path -hold``                    the same                    none
==========================================  ==========================  =======

The bound of 1000 ps is the longest that the specification's limits allow
(one ``clk_pb`` period). It is counted from the launching register's clock pin
to the capturing register's data pin, without clock latency.

Reset pins
  Each pin reaches only the first stage of a two-stage reset synchronizer,
  directly or through the AND of both pins that feeds the ``clk_pb`` copy. A
  synchronizer takes any arrival, so hold is not checked. Let a pin change at
  time t, between clock edges e0 and e1. With a delay of at most 1000 ps,
  which is no longer than either period, the new level is settled at the first
  stage by e2. The second stage has it at e3, and the port handshakes, which
  are gated by that stage, fall within three edges as the interface manual
  requires. All copies see a pin change within one cycle of each other.

Gray pointers
  The write pointer changes at most once per ``clk_pb`` period (1000 ps) and
  the read pointer at most once per ``clk_core`` period (1250 ps), and each
  change flips one bit. When every bit arrives within 1000 ps of its launch, a
  capturing edge sees at most one bit in flight, so the synchronized pointer
  is either the old or the new value. The bound leaves out the launching
  registers' skew. A pointer's four registers sit together and are clocked
  within a few picoseconds of each other (the read pointer's within 0.3 ps at
  SS in run r15g, and all of ``clk_pb``'s registers within 10 ps), and the
  fastest bit takes at least a clock-to-output delay (about 40 ps), so the
  spread of arrivals stays under one write period.

Storage words
  A word and the write pointer that covers it are written on the same
  ``clk_pb`` edge w. The read side can select the word only after the pointer
  has passed both synchronizer stages. The first stage takes it at a core
  edge c1 after w, the second at c1 + 1250 ps, and the read register takes the
  word at c1 + 2500 ps at the earliest. A word that settles within 1000 ps of w
  is therefore stable 1500 ps before it can be read. The write side reuses an
  entry only after the read pointer has moved past it, and the read register
  took the word on that same edge.

Lockup latch
  Chain 0 passes from ``clk_pb`` to ``clk_core`` through a lockup latch that
  is transparent while ``clk_pb`` is low. In func the path is idle and the
  clock-to-clock bound covers it. In shift the FIFO bound is applied only to
  paths launched by a rising ``clk_pb`` edge, so the latch, which launches on
  the falling edge, keeps its setup and hold checks with half a shift period
  of hold margin.

Budgets at the macros
~~~~~~~~~~~~~~~~~~~~~

All three macros give their read data 218 ps after the clock edge (240 ps with
the derate) and need 50 ps of setup and of hold on every input. A path from a
macro output to a register thus has about 950 ps of logic and wire at the slow
corner. A path from a register to a macro input must take at least 58 ps,
clock-to-output included, to meet hold (50 ps and the hold uncertainty). At
the fast corner that is about five buffers after the register.

Clock tree targets
~~~~~~~~~~~~~~~~~~

==================================  ==============  ==========
Figure, slow corner                 ``clk_core``    ``clk_pb``
==================================  ==============  ==========
insertion delay                     300 ps          200 ps
skew between registers              50 ps           30 ps
port registers from mean arrival    30 ps           30 ps
macro clock pins from the mean      100 ps before   none
                                    to 50 ps after
clock pin slew, typical corner      60 ps           60 ps
==================================  ==============  ==========

The port registers must stay near the mean arrival, since a budget counts from
it. Skew and latency need no budget of their own, because the sign-off times
every path on the propagated clocks; the targets bound the tree that the flow
builds. Up to release 1.4 the skew between registers had a target of 30 ps
and the macro pins had to lead the mean. The tree is built to a bound of
40 ps, and the routes add about 10 ps to it (34.9 ps on the extracted layout
of release 1.4, from 23.3 ps at the tree). A bound of 20 ps took 30% more clock
buffers and 40 ps more insertion, and read worse than 40 ps on the global
routes. Moving the macro buffers up the tree put the macro pins ahead of the
mean but cost the wide lanes 7 to 22 ps of setup (run record "Clock skew by
branch"). The targets were therefore derived again from the measured trees:
the skew between ``clk_core``'s registers was 34.9 ps in release 1.4 and
35.1 and 42.7 ps in two layouts of release 1.5 (runs r15d and r15g), and the
macro pins trailed the mean by up to 25.9 and 39.3 ps there. The SRAM clock pins may lead the registers by up to 100 ps, because an
early macro clock adds to the hold margin of its inputs and to the setup
margin of its read data, and costs only setup on its inputs, which have most
of a cycle to spare. A late macro clock costs the hold margin of its inputs,
which the hold repair keeps, and the setup margin of its read data, which the
sign-off times.
