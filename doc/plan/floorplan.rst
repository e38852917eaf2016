Floorplan
---------

The block is laid out from west to east in the order in which data flows:
descriptors and payload enter on the west edge, the windows run through the
program copies, the lanes and the thread list, capture vectors are kept in two
columns of banks on either side of a central channel, and results leave on the
east edge. Clocks, resets and scan enter from the south.

Metal stack
~~~~~~~~~~~

The block is routed on the ASAP7 stack cut at M7. The stack is derived at
build time from the installed platform by ``flow/derive_stack.py``, which
writes into ``build/flow/stack/``:

- the technology LEF without the layers above M7 (V7, M8, V8, M9, V9 and Pad),
  and without the vias (``VIA78``, ``VIA89``, ``VIA9Pad``) and via rules
  (``M8_M7``, ``M9_M8``, ``Pad_M9``) that use them;
- the extraction rules cut to seven metals, with M7 as the top metal and
  nothing above it;
- the layer RC script and the track script without the removed layers.

V9 and Pad are removed with M8 and M9, because neither can stand without M9.
The script stops when a cell or macro abstract draws on a removed layer. All
abstracts of the block stay at or below M4 (cells on M1 and M2, the three
macros on M4), so the cut takes nothing from them. The test
``tests/test_derive_stack.py`` runs the script on the kit and on a probe macro
with an M8 supply pin, which must fail.

Signals are routed on M2 to M7, clocks on M4 to M7. The kit's rule decks apply
unchanged, since they check only what is drawn.

Outline
~~~~~~~

The core is a rectangle 1.6 times as wide as it is high, sized so that the
synthesized cells, the area that the scan swap adds, the macros, the taps and
the global placement's buffers fill 48% of it. The rest is room for the clock
tree, the repair buffers and the hold buffers that the macros' inputs need.

=============================================  ====================
Quantity                                       Value
=============================================  ====================
core, width x height                           278.100 x 173.880 um
margin from core to die                        2.16 um
die, width x height                            282.420 x 178.200 um
core area                                      48,356 um2
die area                                       50,327 um2
cells of the synthesized netlist               103,957
cell area of the synthesized netlist           13,708 um2 (28.3%)
area added by the scan swap (11,889 flops)     867 um2 (1.8%)
macro area (9 macros)                          7,903 um2 (16.3%)
taps                                           195 um2 (0.4%)
buffers and sizing of the global placement     526 um2 (1.1%)
starting utilization                           48.0%
room for the tree and buffers                  5.0%
=============================================  ====================

The planned size is the synthesized count of about 104,000 cells. The first
estimate was 50,000 cells, and the netlist is larger for four reasons: the
merge unit took more cell area than that estimate allowed from the first
synthesis on (60,550 cells), the redesign of the backreference path
(``runs/backref_throughput.rst``) raised the count from 56,773 to 78,719, the
lanes of five candidates a cycle raised it to 96,683, and the survivor queue
and close marker that keep fan-out lists to the cost formula
(``runs/fanout_throughput.rst``) to 103,957.

The core width is W = sqrt(1.6 A) and the height is A / W, where A is the
core area. W is rounded up to whole sites (0.054 um) and the height to whole
rows (0.27 um). The scan swap adds the difference between each flip-flop and
its scan twin (0.073 um2 for every ``DFFHQNx1``, which is 0.27 um wider),
which the floorplan must allow for because the swap comes after it. Taps and
the placement's growth are not in the netlist. The sizing takes the taps as
0.404% of the core and the growth as 3.84% of the cell area, the shares that
run r04 measured, and run r05 then placed 0.37% and 4.03%.
``flow/size_floorplan.py`` prints this derivation for the current netlist,
and the figures of the settings are copied from it. With a given core,
``flow/size_floorplan.py --core`` prints the starting utilization of a new
netlist instead.

The outline of release 1.0 (239.49 x 149.85 um of core) was frozen with the
first RTL and held the redesigned backreference path at 55.9%, and the
outline was sized again from the netlist of the redesign. The plan of the
floorplan did not change. The wider core widens the logic regions, most of
all the channel, and moves the bank B column, the egress region and the
``clk_core`` pin east. The grid pitches stay tied to the 50 um bump lattice,
and the feed points of the pad
model are placed again over the lattice on the new die. The pin placer orders
each edge's pins again for the new places of the logic. Halos, keep-outs and
macro straps are unchanged.

The outline of release 1.4 (258.66 x 161.73 um of core) held the wide lanes
at 54.9% in their first placements, and a core of 272.754 x 170.640 um was
sized from the netlist of the wide lanes in the same way. It widened the
channel from 120.14 to 135.17 um and narrowed the ingress region to its least
width, so the bank B column, the egress region and the east pins moved east
again. The die grew from 43,668 to 48,477 um2, over the specification's die-area bound of
44,000 um2, which therefore stands in the pending list with that figure.

That outline (272.754 x 170.640 um of core) held the fan-out RTL at 50.1%
after the scan stitch, over the check's one point, and the outline above was
sized again from its netlist. The channel widens from 135.17 to 140.52 um,
the core grows 3.2 um in height, and the die grows from 48,477 to
50,327 um2. The netlist places at 48.1% in this outline (run r16j).

Release 1.7 synthesizes the same RTL at high effort, to 98,635 cells and
13,513 um2 (the table above is release 1.6's netlist at medium effort). The
derivation gives it 47.6% in this outline, or a core of 276.858 x 173.070 um
at 48%; it placed at 47.9% after the scan stitch (run r16x), within the
floorplan check's window of 47% to 49%, so the outline stays.

The tree, the repair buffers and the hold buffers may add up to 5 points by
the routed layout. Up to release 1.4 they added less than 3, the room then
planned. On the wide lanes the router's repair is let buy area for slack (the
tool notes, repair hook), and the routed layout of run r15g held 52.5% from
48.1% placed. The floorplan check holds a placed layout within one
point of 48%, and a routed one within one point of the range that the room
for the tree and buffers adds to it. It also fails when the table above plans
another starting utilization than 48%.

Regions
~~~~~~~

The columns from west to east are given below. Each macro column is its macro
width plus a 2 um halo on each side. The logic regions share the rest of the
core width in proportion to the cell area of the units that each one holds,
which ``flow/size_floorplan.py`` sums from the synthesized netlist. The
regions place the macros and the clock pins. They are not fences, so the
placer is free to move logic across them.

=========  ============  ===========  ==================================
Region     Width (um)    Edge (um)    Contents
=========  ============  ===========  ==================================
ingress    10.94         2.16         FIFO, window reader, descriptor
                                      decoder, reset synchronizers
program    20.72         13.10        four program copies
lanes      10.00         33.82        step lanes, sequencer, thread list
list       12.36         43.82        thread list macro
bank A     37.25         56.18        capture banks 0 and 2
channel    120.14        93.43        merge, capture unit, replay history
bank B     37.25         213.57       capture banks 1 and 3
egress     10.00         250.82       result formatter
=========  ============  ===========  ==================================

The edge is the west edge of the region in die coordinates. The cell areas
behind the logic regions are 658 um2 (ingress), 520 um2 (lanes), 7,222 um2
(channel) and 434 um2 (egress), with the scan swap's growth, and 2,751 um2 of
cells that synthesis moved across the units' borders are shared in
proportion. No logic region is made
narrower than 10 um, which leaves room for the port buffers on the west and
east edges and for the hold buffers in front of the macros' pins.

Macros
~~~~~~

In their abstracts all nine macros have their pins on M4 along the west edge.
They are placed
by ``flow/floorplan.tcl``, which finds them by master and instance name and
stacks each column centred on the core height. Macros are never rotated.

===================  ==========================  ===========  ==============
Column               Instances                   Orientation  Pins face
===================  ==========================  ===========  ==============
program              4 x ``fakeram7_128x64``     MY           east, lanes
list                 ``fakeregfile_64x64``       R0           west, lanes
bank A               capture banks 0 and 2       MY           east, channel
bank B               capture banks 1 and 3       R0           west, channel
===================  ==========================  ===========  ==============

Every macro has a halo of 2 um on each side, in which no rows are made, and
two macros stand at least 4 um apart. Macro origins lie on a 0.048 um grid,
which is the M4 and M5 pitch. With the origin on that grid the centre of every
signal pin of the three macros lies on an M4 track, 0.012 um above a multiple
of 0.048 um. The flow check holds
macros to these rules: fixed, R0 or MY, inside the core, none within
another's halo, and every signal pin on an M4 track.

Pins
~~~~

=================================  ======  ==========================================
Ports                              Edge    Place
=================================  ======  ==========================================
``desc_*``, ``pay_*``              west    spread along the edge
``res_*``                          east    spread along the edge
``clk_core``                       south   under the middle of the channel
``clk_pb``                         south   under the middle of the ingress region
``rst_*``, ``scan_*``              south   spread along the edge
=================================  ======  ==========================================

Pins are on M4 on the west and east edges and on M5 on the south edge. The
two clock pins are placed first at fixed places, and the placer of pins then
orders the rest within their edges for the shortest wires.

Power grid
~~~~~~~~~~

==========  ===========  ===========  ===========  ==============================
Layer       Direction    Width (um)   Pitch (um)   Use
==========  ===========  ===========  ===========  ==============================
M1, M2      horizontal   0.018        0.54         rails along the rows
M5          vertical     0.216        2.7          core straps, joined to M2
M5          vertical     0.216        1.35         macro straps over M4 pins
M6          horizontal   0.544        4.545        core straps
M7          vertical     0.544        5.556        core straps, feed points
==========  ===========  ===========  ===========  ==============================

The pitch is that of one VDD and one VSS strap, and the two alternate at half
the pitch. M2 rails join the M5 straps through stacked vias, M5 joins M6 and
M6 joins M7. The vias between M6 and M7 have their cuts at a pitch of
0.078 um, because the default array puts V6 cuts 34 nm apart and the rule
deck asks for 45 nm.

Each macro has its own grid of M5 straps across its M4 supply pins, joined
to M4 below and to M6 above. The straps stay clear of the macro's signal
pins, by 1.1 um on a macro in R0 and by 0.56 um on a mirrored one, whose
pattern is shifted so that its next strap would fall just outside the pin
edge. The macro straps are twice as dense as the core straps because the
thread list macro, which draws about 7.5 mW from 8.4 x 28 um, was the worst
point of the drop with the core pitch.

The block is fed at the assumed chip interface: one bump of each rail on a
square lattice of 50 um, with the VSS lattice offset by 25 um in both
directions from the VDD lattice, whose origin is at (10, 10) um. The M7 and M6
pitches are the lattice pitch divided by an odd number (9 and 11), so every
VDD bump lies over a crossing of a VDD M7 strap and a VDD M6 strap, and every
VSS bump, half a pitch later, over a VSS crossing. A bump's pad is taken to be
16 um wide. It feeds each M7 strap of its rail that passes under it, at points
2 um apart along the pad. These points are the sources of the drop analysis,
and the grid stage writes them for the sign-off's configuration. The static
drop on each rail must stay under 2.5% of the supply.

The placement stage estimates the drop with the timer's default activity
(0.1) at the slow corner, adding the specification's estimate of each macro's
power (2, 4 and 3 mW) to its Liberty power. In run r05, at 99.3 mW, it read
1.67% on VDD and 1.62% on VSS. Fed at a single point under the centre of each
bump, a placed layout of the 1.0 outline read 3.78% and 4.12%, since each
point then carries a bump's whole current into one strap. The pad model is therefore an assumption that the
chip's bumps must honour. The sign-off judges the drop again at the slow
corner with the workload's activity.

Scan chains
~~~~~~~~~~~

Synthesis maps registers to ``DFFHQNx1`` to ``x3``, each of which has a scan
twin ``SDFHx1`` to ``x3`` of the same threshold voltage. After the floorplan,
``flow/scan_swap.tcl`` replaces every such flip-flop by its twin, keeping its
name and its D, CLK and QN nets, and joins its SE pin to ``scan_en``. The
stages of the synchronizers and reset synchronizers are not swapped, so no
chain passes through them.

After global placement, ``flow/scan_stitch.tcl`` builds eight chains by
location. It finds the clock of each scan flip-flop by tracing its clock pin
back through clock gates and buffers to a port. The flip-flops of each clock
are ordered along a serpentine over 10 um columns from west to east, and the
order is cut into eight chains whose lengths differ by at most one. Chain 0
starts at ``scan_in[0]`` with all ``clk_pb`` flip-flops, which lie in the
ingress region, then passes a lockup latch (``DLLx1``, open while ``clk_pb``
is low) and continues with ``clk_core`` flip-flops. Chains 1 to 7 hold
``clk_core`` flip-flops only. Each chain ends on its ``scan_out`` port, which
leaves the tie cell that the RTL gave it. SDFH has only an inverted output,
so each chain inverts at every stage.

Clock structure
~~~~~~~~~~~~~~~

``clk_core`` enters under the channel, which is the middle of the clocked
logic and lies between the two bank columns. Its tree is to spread north and
sideways from there and drive the units' clock gates, the flip-flops and the
clock pins of all nine macros. ``clk_pb`` enters under the ingress region and
drives only the write side of the payload FIFO: its eight entry clock gates
and about 710 flip-flops, which placement puts near the west edge between 13
and 49 um up (run r05), next to the payload pins. Its trunk therefore runs north from
the pin through the ingress region.

The macros' clock pins lie on their pin edges, next to the logic that reads
them. The tree builder would put them on a tree of their own, which clocks
them well ahead of the flip-flops, so the clock tree stage takes them off the
net while the tree is built and joins them to the register tree afterwards.
Each of the ten macro clock pins then gets a ``BUFx6f`` of its own, placed
3 um outside the macro's pin edge and driven from the net above the nearest
ungated leaf buffer, so that the macro is clocked at the depth of that leaf's
registers. A macro clock pin loads as much as some 40 register clock pins, and
hung straight on a leaf it slowed the leaf's edges past the 60 ps slew limit.
Clock wires are estimated on M5 and routed on M4 to M7. The tree is built from
LVT buffers with a skew bound of 40 ps.
