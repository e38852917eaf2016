Hold buffers and power of the 48% layout
========================================

Before any change: run r06
--------------------------

The layout of run r06, the layout of release 1.1, carries 4,639 hold buffers
(``hold*``). The tree stage added 2,990 of them at a 15 ps hold margin and the
global-route stage 1,649 at 10 ps. The eco stage ran no round, so none was
added after routing. Hold repair runs in the functional mode only, where the
constraints hold ``scan_en`` at 0. The library states the SI hold checks of the
scan flip-flops under a condition on SE, but the timer checks them in that
mode all the same (11,265 SI endpoints have hold paths). The scan mux selects D
in function, so an SI hold miss matters only in shift, which is timed with the
same tree, derates and 8 ps hold uncertainty.

Each buffer is classed by the pins that its fanout reaches through further
hold buffers. Slacks are those of the final layout (``12_finish`` with the
routed extraction) at both corners of the flow, the worst over the buffer's
endpoints. A load that is no endpoint (class "other") takes the worst path
through it.

============  =======  ==========  ============  ===========  ==========  ===========  ==========
Endpoints     Buffers  Tree stage  Global route  Fast median  Fast worst  Slow median  Slow worst
============  =======  ==========  ============  ===========  ==========  ===========  ==========
SI            2,739    1,936       803           28.5 ps      15.8 ps     80.9 ps      49.1 ps
SI and other  217      115         102           30.0 ps      17.9 ps     85.5 ps      54.9 ps
macro inputs  586      512         74            48.9 ps      22.4 ps     176.7 ps     108.3 ps
D             495      103         392           34.2 ps      22.2 ps     90.7 ps      67.1 ps
output ports  172      0           172           47.0 ps      38.6 ps     130.9 ps     113.3 ps
other         430      324         106           30.1 ps      15.3 ps     115.9 ps     38.9 ps
============  =======  ==========  ============  ===========  ==========  ===========  ==========

Every one of the 4,639 buffers has its lower slack at the fast corner. The
"other" loads are logic inputs, 174 of them the port input buffers
(``input*``), so these buffers hold the input ports' zero minimum delay.

The scan chains have 11,257 links from a flip-flop's QN to the next one's SI,
and 8 more from the ``scan_in`` ports. Each link is timed at the fast corner.
The skew is the capture clock's late arrival, less the pessimism credit, less
the launch clock's early arrival. The own term is the capture cell's SI hold
time less the launch cell's clock-to-QN. Without buffers, and with wires
ignored, a link's slack is minus (skew + own term + 8 ps uncertainty).

========================  ======  ========  =======  ===========  ==========  ==========  =========  =====  =====  ======  ======
Launch and capture        Links   Buffered  Buffers  Skew median  Skew worst  Own median  Own worst  < 0    < 5    < 10    < 15
========================  ======  ========  =======  ===========  ==========  ==========  =========  =====  =====  ======  ======
same leaf                 3,100   0         0        0.2          2.9         -34.7       -21.3      0      0      0       12
other leaf, same gate     138     2         2        3.2          9.1         -34.8       -28.9      0      0      0       4
other leaf, both ungated  1,929   161       239      4.3          29.0        -36.3       -19.9      15     49     98      187
other clock gate          6,090   2,136     2,709    11.2         33.6        -37.0       -20.3      198    515    1,363   2,144
========================  ======  ========  =======  ===========  ==========  ==========  =========  =====  =====  ======  ======

The last four columns count the links whose unbuffered slack would fall below
0, 5, 10 and 15 ps. Times are in ps. A leaf is the driver of the flip-flop's
clock net, and a gate is the first ICG above it. The medians of the terms are:

========================  ============  =============  =================  ===========  =======
Launch and capture        Launch clock  Capture clock  Pessimism credit   Clock to QN  SI hold
========================  ============  =============  =================  ===========  =======
same leaf                 138.2         160.1          22.0               41.0         5.7
other leaf, same gate     135.3         158.0          18.2               40.8         4.5
other leaf, both ungated  138.2         159.8          16.8               42.7         6.3
other clock gate          135.5         158.6          10.1               42.2         3.8
========================  ============  =============  =================  ===========  =======

At the tree stage (``8_cts`` on placement estimates) the picture is the same.
The links behind other clock gates had a 11.1 ps median skew (31.6 ps worst),
and 145, 552, 1,426 and 2,020 of them would fall below 0, 5, 10 and 15 ps
without buffers.

The hold need of the scan links is skew, not the cell. The SI hold time
(4 to 6 ps) is far below the clock-to-QN (about 41 ps), so the own term gives
every link about 37 ps (at least 20 ps). An unbuffered link falls below 0 only
once its skew passes about 29 ps (213 links) and below the tree stage's 15 ps
margin past about 14 ps (2,347 links). Links on one leaf show no skew and carry
no buffer. Of the 2,950 buffers on scan links, 2,709 sit on the 6,090 links
whose flip-flops hang behind different clock gates. There the clock paths part
above the gates, the pessimism credit covers only the shared path (10.1 ps
median against 22.0 ps on one leaf), and the ±5% derates act on the rest. Of
the 2,299 buffered links, 208 would fail without buffers, 1,923 would meet 0 ps
but not 15 ps, and 168 would meet 15 ps by this estimate.

Power on the workload at SS comes from the release sign-off run's
per-instance table. It adds up to the report's figures once the stated macro
power (27.0 mW, from 2.0, 4.0 and 3.0 mW a macro in the limits file's
``[power]`` table) is added to the macros. The timer's own macro figure is
22.8 mW.

============  =======  =========  ===========  ============  ==========
Group         Cells    Total mW   Internal mW  Switching mW  Leakage mW
============  =======  =========  ===========  ============  ==========
macros        9        22.837     21.554       0.122         1.160
clock tree    1,382    2.370      0.873        1.441         0.056
registers     11,289   3.381      3.284        0.053         0.044
hold buffers  4,639    0.022      0.007        0.005         0.009
other logic   75,645   3.992      1.426        2.101         0.465
total         92,964   32.602     27.145       3.722         1.735
============  =======  =========  ===========  ============  ==========

==========================  =======================  ========
Report figure               Table                    Report
==========================  =======================  ========
``power_mw``                32.602 + 27.000 stated   59.602
``macro_power_mw``          22.837 + 27.000 stated   49.837
``clock_power_mw``          2.370                    2.370
``sequential_power_mw``     3.381                    3.381
``combinational_power_mw``  4.014 with hold buffers  4.014
``leakage_power_mw``        1.735                    1.735
==========================  =======================  ========

The clock tree is the ``clkbuf*`` and ``macro_clock_buf*`` buffers and the
322 ICGs. Fillers and taps draw nothing.

================  =======  ========  ==========
Logic part        Cells    Total mW  Leakage mW
================  =======  ========  ==========
synthesized       61,646   2.338     0.336
``rebuffer*``     8,927    1.392     0.075
``remap*``        4,558    0.258     0.052
port and slew     514      0.005     0.001
LVT logic         35,805   2.793     0.409
RVT logic         39,840   1.200     0.056
================  =======  ========  ==========

Leakage is 1.735 mW, of which the macros take 1.160 mW, LVT cells 0.468 mW
(37,059 cells) and RVT cells 0.106 mW (55,896 cells). The 8,927 ``rebuffer``
cells draw 1.39 mW, a third of the logic's power and mostly switching on the
long nets that they drive. The hold buffers draw 0.022 mW of their own. Their
load on the launching QN pins is not separated.

The logic's threshold voltage follows its setup slack at the output, taken as
the worst over both corners on the final layout:

=============  ======  ======  =========
Setup slack    LVT     RVT     LVT share
=============  ======  ======  =========
25 to 50 ps    319     3       99%
50 to 100 ps   16,192  1,684   91%
100 to 200 ps  17,847  11,612  61%
200 to 400 ps  1,227   17,018  7%
over 400 ps    90      9,058   1%
=============  ======  ======  =========

The layout has no logic below 25 ps. Among LVT cells, 4,287 of the 50 to 100 ps
group are ``rebuffer`` or ``remap`` cells, against 34 RVT ones. 595 cells on
unconstrained paths are left out.

The figures were not checked against a second tool. The unbuffered slack of a
scan link ignores the wire and slew changes that removing its buffers would
bring. The D, macro and port classes were not split into skew and own term.

The tables come from the stage folders of run r06 and the release 1.1
sign-off folder, with the tree-stage run beside it:

.. code-block:: text

   make breakdown FLOW_THREADS=4 BREAKDOWN_LAYOUT=<r06 stage folders> BREAKDOWN_SIGNOFF=<release 1.1 sign-off folder>
   make breakdown FLOW_THREADS=4 BREAKDOWN_LAYOUT=<r06 stage folders> BREAKDOWN_SIGNOFF=<release 1.1 sign-off folder> BREAKDOWN_STAGE=8_cts BREAKDOWN_SPEF=

Changes at the causes
---------------------

Each change was judged first on run r06's placement, at the tree stage or at
global route, in runs of four threads beside the main build, and then put into
the next full run. The gains below are those of the runs named with them.

Scan order on the clock tree
  ``flow/scan_order.tcl`` runs in the tree stage, once the macros' clock pins
  hang on the register tree and before any hold repair. It traces each chain
  and relinks its flip-flops along the built tree, branch by branch and nearest
  first, so that neighbours share a leaf or a clock gate. Each chain keeps its
  members and length, and chain 0 keeps its ``clk_pb`` flip-flops at its head,
  ordered among themselves, ahead of the lockup latch. On r06's placement the
  links that share a leaf went from 27% to 89%, and the endpoints under the
  tree stage's 15 ps hold margin from 3,206 to 1,775, for 1,577 hold buffers
  in place of 2,943 at that stage. In run r10 the tree stage reports, over the
  11,257 links, 3,064 sharing a leaf before the order and 10,167 after, and a
  chain wire (the Manhattan distance between the cells' centres) of 34,742 um
  before and 29,950 um after. Chain 3 alone grew, from 4,252 to 5,979 um.
  After the order, 10,167 of the 11,257 links of the final layout share a leaf
  and carry no buffer (the scan links' table below).

Hold repair with delay cells, missed ends only and margins from r06's drift
  ``repair_hold`` in ``flow/common.tcl`` frees the delay cells HB1 to HB4 for
  hold repair only, and pads only the ends that miss. Asked to pad every end,
  the repair put about ten buffers on each one (2,342 buffers for 222 ends at
  global route in a trial). The margins are 5 ps after the tree (r06's global
  routes moved hold by up to 25 ps either way, so padding against placement
  estimates was mostly lost), 8 ps at global route (r06 lost 0.5 ps to the
  extraction and 0.6 ps more to the sign-off, and legalizing costs about 1 ps),
  and 6 ps in the eco rounds (the 5 ps guard and the 0.6 ps). On r06's
  placement the delay cells alone took the tree stage from 2,990 to 2,656
  buffers at the old 15 ps margin; with missed ends only, the tree stage gave
  553 buffers at 5 ps and 261 at 0 ps, and the global routes 784 in place of
  1,649.

Electrical repair after each hold repair
  Every ``repair_design`` keeps 10% of the slew limit in hand
  (``slew_margin``) and follows each hold repair. Run r08's sign-off read a
  delay cell's output at 325.8 ps against the 320 ps limit, where the flow's
  extraction had it under.

Port budgets' reference register
  The sign-off picks the reference register of the port budgets at each corner
  alone, the flow with both corners loaded. In run r08 the flow's pick was
  clocked 10.2 ps later at the fast corner, so ``scan_in[1]`` signed off at
  -3.2 ps of hold where the flow read +7.1 ps; hold at the inputs is repaired
  against budgets 12 ps earlier (``input_hold_allowance``). In run r09 the
  sign-off's pick at the slow corner was clocked 8.5 ps later than the flow's
  (287.0 against 278.5 ps), so the path from ``desc_data[73]`` to
  ``u_decoder.queue_status[0]`` signed off at +23.6 ps where the flow read
  +25.1 ps; setup at the inputs is repaired against budgets 10 ps later
  (``input_setup_allowance``). Outside the flow the budgets stand as the
  specification gives them.

Setup margins at global route and after routing
  Run r07 routed with setup at +16.5 ps: long nets out of the bank macros lost
  up to 20 ps from global to detailed routes. The repair aims 20 ps ahead at
  global route and 25 ps in the eco rounds, which run r06's sign-off read 7 ps
  above the flow's extracted layout.

Macro input pins
  Left as they were. The macros' clock pins already hang on the register tree,
  and the macro inputs' need is the views' own hold time. Their buffers fell
  from 586 to 139 in run r10 with the delay cells and the missed-ends rule alone.

Clock roots at their pins
  The tree builder left each root buffer near the middle of its loads. The tree
  stage now moves each to its clock pin: in run r10 ``clk_core``'s root stands
  0.9 um of wire from the pin and ``clk_pb``'s 29.0 um, where release 1.1's
  ``clk_core`` root stood about 58 um inside the block (9.0 fF on the pin).

Leakage stage
  ``flow/leakage.tcl`` (stage ``12_leakage``, on the eco stage's last
  extraction) moves cells off the clock nets from the low to the regular
  threshold voltage, most setup slack first, in steps of slack from 400 to
  20 ps and groups of 500; a group that takes the worst setup under the guard
  goes back and is tried again in halves. The guard is 25 ps, or the routed
  setup if that is lower, and a group that costs less than 0.5 ps stays. The
  first version took whole batches back: on r06's routed layout it stopped
  after 15,790 cells, leakage 1.681 to 1.558 mW at the slow corner. In run r10
  the stage moved 26,840 cells, setup 39.8 to 24.5 ps, hold unchanged at
  +7.1 ps, no electrical miss, and leakage 1.693 to 1.477 mW at the slow
  corner by the flow's own figure.

Runs r07 to r10
---------------

All from the frozen RTL, on eight threads, each with the changes above it.

r07
  Scan order, delay cells, missed ends only, margins 5, 8 and 6 ps, roots at
  their pins. 392 hold buffers; routed setup +16.5 ps, the worst path from a
  bank macro to ``u_merge.unverified``. Not signed off.

r08
  Setup margins 20 ps at global route and 25 ps in the eco rounds; the leakage
  stage halving its groups. The eco round reached +25.7 ps. A sign-off of the
  slack and electrical checks alone read setup +48.5 ps at SS, hold -3.2 ps at
  ``scan_in[1]`` and a slew of 325.8 ps against 320 ps: failed.

r09
  Input hold allowance of 12 ps, slew margin of 10%. 431 hold buffers; routed
  setup +34.2 ps, +24.5 ps after the leakage stage (27,103 cells, 1.699 to
  1.481 mW). A sign-off of the slack, electrical, power and clock checks passed
  each of them, with setup +23.6 ps at SS (under the +25 ps guard), hold
  +5.6 ps at FF, and 59.334 mW on the workload, 49.832 mW of it in the macros:
  9.502 mW of the block's own.

r10
  Input setup allowance of 10 ps. 441 hold buffers (207 at the tree stage,
  230 at global route, 4 in the eco round); routed setup +39.8 ps, +24.5 ps
  after the leakage stage (26,840 cells), hold +7.1 ps at the fast corner. A
  sign-off of the slack, electrical, power and clock checks passed each of
  them with setup +31.5 ps at SS and hold +6.2 ps at FF, and the whole
  sign-off of release 1.2 rebuilt this layout byte for byte.

After the changes: run r10
--------------------------

Run r10 is the layout of release 1.2: the clean checkout's ``make signoff``
rebuilt it with a final DEF equal byte for byte to r10's, and its sign-off
passed every check but the goals (release record 1.2). The tables come from
``make breakdown`` on r10's stage folders (hold buffers, scan links and
threshold voltage, timed as above) and on the release sign-off folder
(power).

============  =======  ====  ============  ===============  ===========  ==========  ===========  ==========
Endpoints     Buffers  Tree  Global route  After routing    Fast median  Fast worst  Slow median  Slow worst
============  =======  ====  ============  ===============  ===========  ==========  ===========  ==========
SI            21       4     17            0                20.3 ps      9.5 ps      67.2 ps      56.8 ps
macro inputs  139      41    98            0                42.0 ps      18.5 ps     173.8 ps     96.8 ps
D             159      98    58            3                18.7 ps      8.2 ps      69.9 ps      39.1 ps
other         122      64    57            1                22.2 ps      7.2 ps      87.5 ps      55.3 ps
============  =======  ====  ============  ===============  ===========  ==========  ===========  ==========

No buffer ends on an output port or on both SI and other pins. Every buffer
has its lower slack at the fast corner. The "other" loads are logic inputs
(120 of them ``AO32x1`` B1 pins).

========================  ======  ========  =======  ===========  ==========  ==========  =========  =====  =====  ======  ======
Launch and capture        Links   Buffered  Buffers  Skew median  Skew worst  Own median  Own worst  < 0    < 5    < 10    < 15
========================  ======  ========  =======  ===========  ==========  ==========  =========  =====  =====  ======  ======
same leaf                 10,167  0         0        0.2          4.3         -34.5       -19.1      0      0      0       37
other leaf, same gate     301     0         0        3.2          12.0        -42.4       -29.4      0      0      0       3
other leaf, both ungated  336     1         1        4.0          18.2        -35.7       -20.8      0      1      3       16
other clock gate          453     14        14       7.8          33.3        -36.5       -26.9      1      8      25      67
========================  ======  ========  =======  ===========  ==========  ==========  =========  =====  =====  ======  ======

The order put 90% of the links on one leaf, where r06 had 28%, and the links
behind different clock gates fell from 6,090 to 453. The need for hold on
the scan paths went with the skew: 15 buffers stand on scan links, against
2,950.

============  =======  =========  ===========  ============  ==========
Group         Cells    Total mW   Internal mW  Switching mW  Leakage mW
============  =======  =========  ===========  ============  ==========
macros        9        22.834     21.554       0.120         1.160
clock tree    1,430    2.441      0.918        1.465         0.058
registers     11,289   3.382      3.287        0.051         0.044
hold buffers  441      0.001      0.000        0.000         0.001
other logic   75,614   3.617      1.282        2.093         0.242
total         88,783   32.276     27.042       3.729         1.505
============  =======  =========  ===========  ============  ==========

With the stated macro power, the sign-off reports 59.276 mW, 49.834 mW of it
in the macros, so the block draws 9.442 mW of its own. The other logic fell
from 3.992 to 3.617 mW: its leakage from 0.465 to 0.242 mW and its internal
power from 1.426 to 1.282 mW, mostly through the leakage stage. The clock tree
rose from 2.370 to 2.441 mW with 48 more cells. Of the logic, the 9,493
``rebuffer`` cells draw 1.377 mW, 1.141 mW of it switching on the long nets
that they drive.

Leakage is 1.505 mW: macros 1.160 mW, LVT cells 0.208 mW (12,170 cells,
10,872 of them logic) and RVT cells 0.137 mW (76,604 cells). The low-threshold
logic that is left lies on paths with little setup slack, by the flow's
timing of the final layout:

=============  ======  ======  =========
Setup slack    LVT     RVT     LVT share
=============  ======  ======  =========
under 25 ps    866     468     65%
25 to 50 ps    9,990   17,243  37%
50 to 100 ps   16      16,135  0%
over 100 ps    0       30,301  0%
=============  ======  ======  =========

The 595 cells on unconstrained paths are left out. The 10,872 LVT logic cells
draw 0.794 mW, 0.147 mW of it leakage. At the regular threshold voltage they
would draw about 0.15 mW less, by the leakage ratio of the two libraries in
this layout (about 9 to 1) and about a tenth of their internal power (the
kit's regular-threshold buffers have internal power tables 7 to 14% below the
low-threshold ones), but they are the cells of the paths that the setup guard
keeps. The block's power target of 9.3 mW is missed by 0.142 mW and stays
listed as an open item. The registers' 3.382 mW is the clock pins' internal
power of the 11,289 scan flip-flops, which the RTL's 322 clock gates set, and
the RTL is frozen. Clock gates inferred by synthesis were not tried: the
design's clock gates stand in the RTL behind their wrapper, by the
specification's rule for the RTL, and the frozen RTL has no more of them.

Before and after
----------------

Run r06 is release 1.1, run r10 release 1.2; sign-off figures come from the
clean-checkout ``make signoff`` of each release, the clock figures from the
own clock check and the chain wire from the tree stage.

===============================  ======================  ======================
Figure                           r06 (release 1.1)       r10 (release 1.2)
===============================  ======================  ======================
hold buffers                     4,639                   441
  on SI pins                     2,956                   21
  on macro inputs                586                     139
  on D pins                      495                     159
  on output ports                172                     0
  other                          430                     122
  tree, global route, routed     2,990 / 1,649 / 0       207 / 230 / 4
placed cells                     92,955                  88,774
cell area                        12,964.3 um2            12,643.6 um2
utilization, routed              50.3%                   49.5%
power, workload, SS              59.602 mW               59.276 mW
  macros                         49.837 mW               49.834 mW
  block without macros           9.765 mW                9.442 mW
  clock tree                     2.370 mW                2.441 mW
  registers                      3.381 mW                3.382 mW
  hold buffers                   0.022 mW                0.001 mW
  other logic                    3.992 mW                3.617 mW
leakage, LVT / RVT / macros      0.468 / 0.106 / 1.160   0.208 / 0.137 / 1.160
setup, func, SS / TT / FF        +44.1 / +306.7 /        +31.5 / +261.9 /
                                 +406.6 ps               +385.3 ps
setup, ``clk_pb``, func, SS      +273.8 ps               +238.4 ps
setup, shift, SS / TT / FF       +659.0 ps at SS         +651.7 / +772.0 /
                                                         +834.8 ps
hold, func and shift,            +11.9 / +28.2 /         +6.2 / +34.9 /
FF / SS / TT                     +22.5 ps                +18.3 ps
TNS, every corner and mode       0                       0
``clk_core`` insertion / skew,   254.1 / 34.0 ps         274.5 / 30.7 ps
SS
``clk_core``, TT                 185.0 / 23.9 ps         202.1 / 23.5 ps
``clk_core``, FF                 147.5 / 21.6 ps         162.2 / 20.7 ps
``clk_pb``, SS / TT / FF skew    4.3 / 6.0 / 6.3 ps      7.5 / 5.3 / 5.3 ps
``clk_core`` pin, slow view      9.00 fF                 2.51 fF
clock slew at registers, TT      32.3 ps                 30.7 ps
drop, SS, VDD / VSS              1.56% / 1.57%           1.56% / 1.57%
M5 power / signal share          23.5% / 14.8%           23.5% / 14.8%
M6 power / signal share          26.1% / 19.6%           26.1% / 18.9%
M7 power / signal share          22.0% / 10.3%           22.0% / 10.0%
wire length                      910,069 um              897,721 um
scan chain wire                  33.1 mm stitched        29.95 mm (34.74 mm
                                 (on r06's placement)    stitched)
DRC, routing violations          0, 0                    0, 0
views against sign-off           +1.92 / -1.60 ps        +1.62 / -0.69 ps
===============================  ======================  ======================

Release 1.1's record gave shift setup at SS only. The chain wire is the
Manhattan distance between the cells' centres along each chain, at the tree
stage. The hold buffer target (at most 2,300) and the cell area target (below
12,964 um2) are met, the power target (9.3 mW) is missed, and every guard
holds: setup +31.5 ps at SS against +25 ps, hold +6.2 ps at FF against
+5 ps, ``clk_core`` insertion 274.5 ps and skew 30.7 ps at SS against 350 and
80 ps, and the read-back within 2 ps.
