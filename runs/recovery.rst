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
