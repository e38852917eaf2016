Hand-off read-back
==================

The hand-off views were read back into a top with one instance of
``rxe_engine`` and compared with the block's own sign-off at its ports. The
layout is the routed layout of the last sign-off (Detailed route on kept
global routes), copied from the main build without rebuilding it. Its sign-off
slack run gave the same figures as that record, setup +68.8 ps and hold
+10.5 ps. The comments that the functional constraints lost since that layout
was built change no command, so ``make handoff`` was run with the finish
stage and the GDS taken as current (``-o``).

.. code-block:: text

   SIGNOFF PARTIAL rxe_engine (not signed off): 1 passed; not run: lock, ...
   figures: period_ns=1.25 setup_slack_ns=0.068823 hold_slack_ns=0.010495

Causes and fixes
----------------

The first read-back differed from sign-off by up to 31 ps, with the views
optimistic at every output. Three causes were found and fixed in turn.

The model writer derates the setup and hold checks of a view but not its
clock-to-output arcs or clock tree paths. A slow view written with the
derates set to 1.0 had the same ``desc_ready`` arc (632.9 ps at the smallest
load), while the setup check of ``desc_valid`` went from 171.18 to 200.61 ps.
Each view's delay arcs are now scaled by 0.95 (early groups) and 1.05 (late
groups) after it is written (``flow/derate_views.py``).

The views were timed on the finish stage's SPEF, whose extraction gave a
``desc_ready`` path 691.1 ps long where the sign-off's extraction gave
676.2 ps. The same timer on the sign-off's SPEF agreed with sign-off within
0.1 ps. The hand-off SPEF is now extracted as the sign-off extracts it, with
the kit's rules and the cut resistances of the RC script
(``flow/extract.tcl``), and the views are timed on it. The derived stack's
rules made that path 6 ps slower than the kit's.

The port budgets count from a reference register near the mean clock arrival,
which no timing model carries. The views' session chose another register than
the sign-off, whose late arrival at the slow corner was 8 ps earlier, so every
setup slack moved by about 8 ps. Each corner's reference arrivals are now timed
as the sign-off times the block, with the functional constraints and their
drivers (``flow/arrival.tcl``), and written beside the views. They name the
same registers as the sign-off and the same means (248.92, 185.23 and
150.03 ps for ``clk_core``).

========================================  ===================  =================
Read-back, slow corner                    view above sign-off  view below it
========================================  ===================  =================
as first written                          30.7 ps              8.0 ps
delay arcs derated                        7.8 ps               21.8 ps
SPEF extracted as the sign-off does       9.1 ps               9.5 ps
reference arrivals timed as sign-off      0.8 ps               6.9 ps
========================================  ===================  =================

Result
------

``make handoff-check`` reads the stack, the cell LEFs, the abstract and one
view in each session, constrains the top as the chip would (clocks and
uncertainties of the functional constraints, ``BUFx4_ASAP7_75t_R`` at every
input, 4 fF at every output, the specification's budgets counted from the
reference arrivals) and compares the worst slack of each port group. The top
applies no derates, since the views carry them.

.. code-block:: text

   read back: pass, 36 slacks at 3 corners, views at most 0.83 ps above the sign-off (limit 2) and 6.88 ps below it (limit 10); sign-off run PARTIAL

=======  ============  =====  =========  ===========  ==========
Corner   Ports         Check  View (ps)  Sign-off     Difference
=======  ============  =====  =========  ===========  ==========
slow     desc in       setup  97.76      97.62        +0.14
slow     desc in       hold   50.05      56.93        -6.88
slow     desc_ready    setup  247.15     247.46       -0.31
slow     desc_ready    hold   211.76     211.79       -0.03
slow     res out       setup  217.12     217.73       -0.61
slow     res out       hold   129.48     129.07       +0.41
slow     res_ready     setup  145.50     145.25       +0.25
slow     res_ready     hold   97.82      97.75        +0.07
slow     pay in        setup  298.17     297.35       +0.82
slow     pay in        hold   38.34      38.25        +0.09
slow     pay_tready    setup  311.86     312.25       -0.39
slow     pay_tready    hold   115.01     114.18       +0.83
typical  desc in       setup  285.84     285.65       +0.19
typical  desc in       hold   28.21      31.67        -3.46
typical  desc_ready    setup  381.77     382.13       -0.36
typical  desc_ready    hold   138.26     138.11       +0.15
typical  res out       setup  343.54     344.01       -0.47
typical  res out       hold   84.50      84.21        +0.29
typical  res_ready     setup  323.94     323.99       -0.05
typical  res_ready     hold   57.77      57.76        +0.01
typical  pay in        setup  386.65     386.10       +0.55
typical  pay in        hold   23.55      23.61        -0.05
typical  pay_tready    setup  374.48     374.81       -0.33
typical  pay_tready    hold   78.56      77.95        +0.61
fast     desc in       setup  387.86     387.68       +0.18
fast     desc in       hold   15.98      18.34        -2.36
fast     desc_ready    setup  456.95     457.11       -0.16
fast     desc_ready    hold   94.34      94.36        -0.02
fast     res out       setup  419.24     419.37       -0.13
fast     res out       hold   56.92      56.62        +0.30
fast     res_ready     setup  414.39     418.80       -4.41
fast     res_ready     hold   35.54      35.57        -0.03
fast     pay in        setup  432.24     431.72       +0.52
fast     pay in        hold   14.94      15.07        -0.13
fast     pay_tready    setup  411.34     411.72       -0.38
fast     pay_tready    hold   56.46      55.90        +0.56
=======  ============  =====  =========  ===========  ==========

"desc in" is ``desc_valid`` and ``desc_data``, "res out" is ``res_valid`` and
``res_data``, and "pay in" is every ``pay_t*`` input. The sign-off figures are
the worst slack of each group in the sign-off's own path lists of mode func;
its report gives the same worst port figures (for example 114.18 ps of output
hold to ``pay_tready`` at the slow corner).

The larger differences are all on the view's pessimistic side, at ports that
feed several registers. The view's hold check of ``desc_data[68]`` needs
16 ps more than the sign-off's worst path from that pin (66.12 ps), which
was put down to a model writer that pairs the latest capture clock with the
earliest data of different registers. The check therefore allowed a view 2 ps
above sign-off and 10 ps below it. On the release layout the numbers disprove
that pairing (Inputs that switch together, below).

======================  ========  =========  ==========  ========  ========
Clock pin, corner       Load      Insertion  Insertion   Early     Late
                        (fF)      min (ps)   max (ps)    (ps)      (ps)
======================  ========  =========  ==========  ========  ========
``clk_core``, slow      2.71      214.77     287.91      226.19    271.65
``clk_core``, typical   2.89      160.98     213.17      169.40    201.06
``clk_core``, fast      3.17      130.52     171.45      139.20    160.87
``clk_pb``, slow        4.96      106.81     137.55      116.63    144.74
``clk_pb``, typical     5.14      76.75      98.52       83.65     102.28
``clk_pb``, fast        5.41      59.96      76.91       65.41     79.46
======================  ========  =========  ==========  ========  ========

Load and insertion are the view's, the insertion read from its clock tree
paths at the slew that the top's ``BUFx4_ASAP7_75t_R`` drives (20.5 ps for
``clk_core`` at the slow corner). Early and late are the reference register's
arrival from the arrival file, driver included, and their midpoint is the
sign-off's mean arrival to within 0.01 ps at every corner. The sign-off's
slack run gives no other clock figure to compare.

The read-back failed, as it must, on three bad inputs: a folder without the
slow view (``cannot run: no view .../rxe_engine_slow.lib``), a fast view with
an unreadable attribute line (``STA-0164 ... syntax error``, cannot run), and
a slow view left without the derate step, which showed the outputs 13 to 33 ps
above sign-off (FAIL). A slow view written from the constraints with their
driving cells gave the same figures as the committed one, so the model writer
of this version does not count the port drivers into its arcs.

Abstract
--------

``make checks-abstract`` on the abstract as first written failed on every
routing layer under M7, because the writer grew the block's own shapes and
left the space between them open:

.. code-block:: text

   M2: 1915.567 um2 of the core in 85 places is open away from the pins, within (12.15,25.659;231.714,128.511)
   M3: 9089.755 um2 of the core in 392 places is open away from the pins, within (2.16,2.16;241.65,152.01)
   ...
   abstract check: FAIL, rxe_engine in rxe_engine.lef, 5 faults; 500 signal pins, 500 on their planned edge and layer; ...

The abstract is now written with every used layer closed over the outline,
and passes:

.. code-block:: text

   abstract check: pass, rxe_engine in rxe_engine.lef, 0 faults; 500 signal pins, 500 on their planned edge and layer; obstructions on M2, M3, M4, M5, M6, M7; layers of tech.lef

The case with an M8 shape (``tests/cases/abstract_m8.lef``) fails with
``1 shapes of OBS on M8, which the stack does not have``.

Open
----

The obstructions now cover the pins too, since the writer leaves no cut-out
around them. No chip router has yet been run against this abstract to show
that it reaches the pins from outside. The views cover functional mode only,
so shift timing of the scan ports is not in them. A path from a macro to an
output port would carry the macro's 10% derate at sign-off but 5% in the
scaled arcs, and this was not looked for. The figures are those of the routed
layout of the last sign-off and are to be renewed on the release layout.


Release 1.0 layout
------------------

The views were written again from the routed layout of run r04, whose
synthesis and placement the clean-checkout run of commit 1184efc reproduced
bit for bit, and read back against the sign-off slack of that layout
(``--only slack,clocks,size,routing,electrical``, setup +24.5 ps and hold
+10.4 ps). ``make handoff`` and ``make handoff-check`` were then run once more
in the release checkout of commit 44da6f9, on the layout that ``make
signoff`` built from the clean checkout of 1184efc (the layout's inputs are
the same in both commits), against that whole sign-off's report. They wrote
every view, and the read-back gave the same figures to the hundredth of a
picosecond, as did the abstract check (500 pins on their planned edge and
layer, obstructions on M2 to M7).

.. code-block:: text

   read back: pass, 36 slacks at 3 corners, views at most 0.79 ps above the sign-off (limit 2) and 8.46 ps below it (limit 10); sign-off run PARTIAL

=======  ============  =====  =========  ===========  ==========
Corner   Ports         Check  View (ps)  Sign-off     Difference
=======  ============  =====  =========  ===========  ==========
slow     desc in       setup  101.35     105.49       -4.14
slow     desc in       hold   52.50      52.81        -0.31
slow     desc_ready    setup  237.99     238.56       -0.57
slow     desc_ready    hold   200.32     200.17       +0.15
slow     res out       setup  157.74     158.21       -0.47
slow     res out       hold   124.05     123.70       +0.35
slow     res_ready     setup  107.70     116.16       -8.46
slow     res_ready     hold   114.83     115.28       -0.45
slow     pay in        setup  260.31     259.61       +0.70
slow     pay in        hold   39.99      39.43        +0.56
slow     pay_tready    setup  293.67     294.02       -0.35
slow     pay_tready    hold   100.85     100.06       +0.79
typical  desc in       setup  293.66     296.36       -2.70
typical  desc in       hold   27.66      28.05        -0.39
typical  desc_ready    setup  374.87     375.25       -0.38
typical  desc_ready    hold   131.05     130.97       +0.08
typical  res out       setup  323.48     323.90       -0.42
typical  res out       hold   82.03      81.73        +0.30
typical  res_ready     setup  289.57     296.83       -7.26
typical  res_ready     hold   66.12      66.33        -0.21
typical  pay in        setup  358.30     357.79       +0.51
typical  pay in        hold   23.51      23.24        +0.27
typical  pay_tready    setup  361.14     361.62       -0.48
typical  pay_tready    hold   70.52      69.96        +0.56
fast     desc in       setup  395.90     398.06       -2.16
fast     desc in       hold   14.54      14.65        -0.11
fast     desc_ready    setup  451.55     451.77       -0.22
fast     desc_ready    hold   89.98      89.93        +0.05
fast     res out       setup  419.80     419.99       -0.19
fast     res out       hold   56.82      56.57        +0.25
fast     res_ready     setup  385.53     390.57       -5.04
fast     res_ready     hold   40.37      40.29        +0.08
fast     pay in        setup  412.40     411.91       +0.49
fast     pay in        hold   13.91      14.02        -0.11
fast     pay_tready    setup  400.97     401.31       -0.34
fast     pay_tready    hold   51.88      51.38        +0.50
=======  ============  =====  =========  ===========  ==========

The largest differences are again pessimistic, at ``res_ready`` and the
descriptor inputs, which feed several registers each. The clock pins of the
views give:

=======  ========  =========  ===========  ===========  =========
Corner   Clock     Pin (fF)   Insertion    Insertion    Mean
                               min (ps)     max (ps)     arrival
=======  ========  =========  ===========  ===========  =========
slow     clk_core  2.45       215.2        306.1        253.4
slow     clk_pb    4.89       108.8        139.7        133.0
typical  clk_core  2.64       158.9        231.4        188.6
typical  clk_pb    5.07       78.6         101.0        95.2
fast     clk_core  2.91       127.3        189.5        153.0
fast     clk_pb    5.34       61.7         80.1         74.5
=======  ========  =========  ===========  ===========  =========


Inputs that switch together
---------------------------

The largest difference on the release layout was the setup slack of
``res_ready`` at the slow corner, 8.46 ps below sign-off. ``res_ready`` feeds
578 registers. The sign-off's worst path from it ends at
``u_formatter.res_data[63]$_DFFE_PP_/D``, and for a falling input the four
worst registers are as follows (an OpenROAD timer on the final netlist, the
hand-off SPEF and the functional constraints, slow corner alone, times from the
block's pins):

=================================  =======  ========  ========  =======  ========
Register (``u_formatter.``)        Data     Clock     Setup     Sum      Slack
                                   (ps)     (ps)      (ps)      (ps)     (ps)
=================================  =======  ========  ========  =======  ========
``res_data[63]``                   525.15   224.28    19.25     320.12   116.89
``skid_data[207]``                 514.72   225.10    23.81     313.44   123.57
``skid_data[267]``                 513.19   225.04    23.71     311.86   125.15
``res_data[45]``                   507.50   224.98    21.88     304.40   132.61
=================================  =======  ========  ========  =======  ========

The sum is data minus clock plus setup, the setup check that a view of this
register alone would carry. The released slow view gives 330.12 ps for a
falling ``res_ready`` at the slews that the read-back's top drives (17.54 ps on
``clk_core``, 20.17 ps on ``res_ready``), 10.00 ps over the worst register.
Pairing the latest data with the earliest clock of all 578 registers gives
324.07 ps, so the pairing does not account for it.

The model writer's own session, with the view constraints and the top's slews
set on both ports, gives 330.32 ps for ``res_data[63]`` (data 535.76 ps, clock
224.68 ps, setup 19.23 ps), which is the view's value to within the tables'
interpolation (0.19 ps). The view therefore holds each register's own check,
and its data path is 10.6 ps longer than the sign-off's. Of that, 9.0 ps lie in
one gate, ``u_formatter._3480_`` (``AO33x2``), whose ``A1`` and ``B1`` are on
one net. The layout tool times such inputs as switching together and adds
8.59 ps to that arc before the 5% derate, where the sign-off times them one at
a time. The other 1.3 ps are the ideal port slew of the writer's session,
which the top's port driver (0.81 ps faster than the sign-off's) about offsets.

The views are now written with those inputs timed one at a time, as the
sign-off times them (the timing hook under ``tools/``). The slow view then gives
320.93 ps for the same arc, and the read-back of every port group came within
0.79 ps above and 0.57 ps below sign-off:

.. code-block:: text

   read back: pass, 36 slacks at 3 corners, views at most 0.79 ps above the sign-off (limit 2) and 0.57 ps below it (limit 2); sign-off run PARTIAL

=======  ============  =====  ==============  ==========  =================
Corner   Ports         Check  Released views  New views   Sign-off (ps)
                              (ps)            (ps)
=======  ============  =====  ==============  ==========  =================
slow     desc in       setup  101.35          105.81      105.49
slow     res_ready     setup  107.70          116.20      116.16
slow     res_ready     hold   114.83          115.94      115.28
typical  desc in       setup  293.66          296.55      296.36
typical  res_ready     setup  289.57          296.76      296.83
fast     desc in       setup  395.90          398.16      398.06
fast     res_ready     setup  385.53          390.52      390.57
=======  ============  =====  ==============  ==========  =================

The other hold figures of these ports moved by 0.71 ps at most, and the other
port groups not at all. The remaining differences come
from the top's port drivers, which see the view's pin capacitance where the
sign-off's see the extracted net, and from the interpolation of the tables.
``make handoff-check`` now allows a view 2 ps either way of sign-off, over
twice the largest difference seen. A slow view with the ``res_ready`` setup
check raised by 3 ps failed it (``slow res_ready setup: view 113.2 ps,
sign-off 116.2 ps``, 2.96 ps below, FAIL); the old limit of 10 ps had passed
such a view.

The sign-off slack run for these figures was made afresh on the run r04
layout (setup +24.5 ps, hold +10.4 ps, as in the release record). Timing the
inputs one at a time follows the sign-off and may be optimistic where such
inputs really switch together. The hold figure of ``desc_data[68]`` on the
earlier layout was not timed again, since that layout is no longer built.


Release 1.1 layout
------------------

In the release checkout of commit ca98e34, ``make handoff`` wrote every view
from the layout that its clean-checkout ``make signoff`` had built (run r06,
48% outline), with the timing hook of the views in place. ``make
handoff-check`` read them back against that whole sign-off's report, and
``make checks-abstract`` passed (500 pins on their planned edge and layer).

.. code-block:: text

   read back: pass, 36 slacks at 3 corners, views at most 1.92 ps above the sign-off (limit 2) and 1.60 ps below it (limit 2); sign-off run OPEN
   abstract check: pass, rxe_engine in rxe_engine.lef, 0 faults; 500 signal pins, 500 on their planned edge and layer; obstructions on M2, M3, M4, M5, M6, M7; layers of tech.lef

=======  ============  =====  =========  ===========  ==========
Corner   Ports         Check  View (ps)  Sign-off     Difference
=======  ============  =====  =========  ===========  ==========
slow     desc in       setup  146.65     144.78       +1.87
slow     desc in       hold   55.48      55.96        -0.48
slow     desc_ready    setup  239.31     240.44       -1.13
slow     desc_ready    hold   197.90     196.04       +1.86
slow     res out       setup  258.11     259.41       -1.30
slow     res out       hold   139.81     137.89       +1.92
slow     res_ready     setup  204.78     202.86       +1.92
slow     res_ready     hold   56.15      56.43        -0.28
slow     pay in        setup  274.55     273.76       +0.79
slow     pay in        hold   37.80      37.63        +0.17
slow     pay_tready    setup  305.36     305.50       -0.14
slow     pay_tready    hold   101.34     100.56       +0.78
typical  desc in       setup  323.34     321.75       +1.59
typical  desc in       hold   26.79      27.58        -0.79
typical  desc_ready    setup  374.29     375.78       -1.49
typical  desc_ready    hold   132.59     131.14       +1.45
typical  res out       setup  353.95     355.46       -1.51
typical  res out       hold   89.71      88.25        +1.46
typical  res_ready     setup  356.81     355.09       +1.72
typical  res_ready     hold   35.56      36.21        -0.65
typical  pay in        setup  364.47     363.90       +0.57
typical  pay in        hold   23.03      23.02        +0.01
typical  pay_tready    setup  368.92     369.40       -0.48
typical  pay_tready    hold   71.64      71.07        +0.57
fast     desc in       setup  418.47     417.04       +1.43
fast     desc in       hold   11.75      12.70        -0.95
fast     desc_ready    setup  447.35     448.95       -1.60
fast     desc_ready    hold   92.22      90.86        +1.36
fast     res out       setup  405.55     407.14       -1.59
fast     res out       hold   58.90      57.56        +1.34
fast     res_ready     setup  442.70     441.23       +1.47
fast     res_ready     hold   27.45      28.38        -0.93
fast     pay in        setup  418.70     418.19       +0.51
fast     pay in        hold   13.29      13.45        -0.16
fast     pay_tready    setup  406.18     406.57       -0.39
fast     pay_tready    hold   52.63      52.10        +0.53
=======  ============  =====  =========  ===========  ==========

The largest differences, 1.92 ps, lie within the limit of 2 ps but are over
twice those of r04, and they follow a pattern. At every corner the inputs'
setup slack and the outputs' hold slack of the ``clk_core`` ports rise, and
the outputs' setup slack and the inputs' hold slack fall, as a later
``clk_core`` arrival at the top would make them, while the ``clk_pb`` ports
move by 0.8 ps at most. In this layout the tree builder placed the root
buffer of ``clk_core`` at (138.3, 42.7) um, about 58 um of wire from the pin
at (153.5, 0), where in r04 it stood at the pin. The view's clock pin
therefore carries 9.00 fF at the slow corner (2.71 fF in r04), which the
top's ``BUFx4_ASAP7_75t_R`` drives as one lumped load, while the sign-off's
driver sees the extracted wire. This is taken to be the cause; it was not
taken apart path by path. The limit was not widened.

=======  ========  =========  ===========  ===========  =========
Corner   Clock     Pin (fF)   Insertion    Insertion    Mean
                              min (ps)     max (ps)     arrival
=======  ========  =========  ===========  ===========  =========
slow     clk_core  9.00       209.4        283.4        254.8
slow     clk_pb    4.92       110.1        139.8        133.7
typical  clk_core  9.18       151.6        206.4        185.6
typical  clk_pb    5.10       79.7         102.7        95.6
fast     clk_core  9.45       119.2        165.4        147.5
fast     clk_pb    5.38       62.5         81.2         74.6
=======  ========  =========  ===========  ===========  =========


Release 1.2
-----------

With each clock's root buffer moved to its pin (run r10), the views of
release 1.2's layout came within 1.62 ps of the sign-off on the optimistic
side and 0.69 ps on the pessimistic side, and the ``clk_core`` pin carries
2.51, 2.69 and 2.97 fF at the slow, typical and fast corners. The largest
difference is now the hold of ``res_ready`` at every corner (+1.62, +1.34 and
+1.02 ps); it was not taken apart path by path. The
release record of 1.2 gives the clock pins at each corner.


Release 1.4: the worst path through every port
----------------------------------------------

On release 1.4's views the read-back failed on the slow view's ``res_ready``
hold, 168.63 ps against the sign-off's 171.90 ps (release record 1.4,
Hand-off). The check took the sign-off's slack of a port group from the slack
check's path list, which holds the worst path of each end point only. The
view's worst ``res_ready`` hold path ends at ``u_formatter.out_valid``, whose
listed path starts at its own output, so the list had no path from
``res_ready`` to that register and the check compared the view with the path
to ``skid_valid``.

The sign-off's outputs give no slack by start point. The slack run's timing
folder holds that path list, the reports of the worst paths and the effective
constraints, and the whole sign-off's audit lists the ports and their clocks
without slacks. The reference is therefore the worst path through every port,
timed by the flow's timer on the sign-off's own netlist (``layout/final.v``)
and parasitics (``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``) of the
slack folder, with the functional constraints and their drivers, one corner a
session (``scripts/port_paths.tcl``, made by ``make handoff-check``). A port's
slack is the slack at the port itself, which covers every path through it. A
path search from or to the port names the two ends and must give the same
slack within 0.005 ps. The read-back takes the worst port of each group and
refuses to run when a group port has no path, unless the netlist leaves it
unconnected (``desc_data[80]`` to ``desc_data[93]``), or when the reference of
a group lies more than 0.01 ps above the sign-off's listed path, since the
list holds a subset of the same paths. The limit stays at 2 ps either way.

On the release 1.4 slack run the timer timed 498 ports at each corner. Of the
949 port checks at the slow corner that the list holds at all, 912 came out
equal to the listed worst path to within 0.0015 ps and 37 lower, none higher.
The lower ones are ports whose own worst path the list leaves out, 34 of them
``desc_data`` setup paths (193.42 ps for ``desc_data[40]`` against 472.19 ps
listed). Only the ``res_ready`` hold path is the worst of its group.

The read-back of release 1.4's views now passes, with every figure within
0.43 ps of the reference either way:

.. code-block:: text

   slow     res_ready   hold      168.63      168.29     0.34    171.90  res_ready to u_formatter.out_valid$_DFFE_PP_/D
   read back: pass, 36 slacks at 3 corners against the worst path through each port group, views at most 0.43 ps above the sign-off (limit 2) and 0.43 ps below it (limit 2); sign-off run PARTIAL

=======  ==========  =====  =========  ===========  ===========  ==========
Corner   Ports       Check  View (ps)  Listed path  Port paths   Difference
                                       (ps)         (ps)         (ps)
=======  ==========  =====  =========  ===========  ===========  ==========
slow     res_ready   hold   168.63     171.90       168.29       +0.34
=======  ==========  =====  =========  ===========  ===========  ==========

The other 35 references equal the listed figures to 0.001 ps. Two of them print
0.01 ps apart from the failed run (slow ``desc_ready`` setup 226.69 ps and
slow pay in hold 53.97 ps), because the old reading rounded 226.695 and
53.965 ps after a conversion from nanoseconds. The views are unchanged, so the
view column is that of the failed run. The 36 comparisons are as follows.

=======  ============  =====  =========  ============  ==========
Corner   Ports         Check  View (ps)  Sign-off      Difference
                                         (ps)          (ps)
=======  ============  =====  =========  ============  ==========
slow     desc in       setup  54.41      54.28         +0.13
slow     desc in       hold   65.99      65.93         +0.06
slow     desc_ready    setup  226.52     226.69        -0.17
slow     desc_ready    hold   171.50     171.39        +0.11
slow     res out       setup  137.11     137.11        +0.00
slow     res out       hold   114.33     113.98        +0.35
slow     res_ready     setup  120.97     120.54        +0.43
slow     res_ready     hold   168.63     168.29        +0.34
slow     pay in        setup  234.48     234.07        +0.41
slow     pay in        hold   53.99      53.97         +0.02
slow     pay_tready    setup  261.39     261.82        -0.43
slow     pay_tready    hold   112.06     111.69        +0.37
typical  desc in       setup  274.40     274.34        +0.06
typical  desc in       hold   37.86      37.83         +0.03
typical  desc_ready    setup  363.31     363.63        -0.32
typical  desc_ready    hold   114.84     114.75        +0.09
typical  res out       setup  305.03     305.25        -0.22
typical  res out       hold   70.47      70.19         +0.28
typical  res_ready     setup  309.11     308.98        +0.13
typical  res_ready     hold   108.42     108.27        +0.15
typical  pay in        setup  339.03     338.75        +0.27
typical  pay in        hold   31.89      31.86         +0.03
typical  pay_tready    setup  345.03     345.38        -0.36
typical  pay_tready    hold   77.28      77.05         +0.23
fast     desc in       setup  394.65     394.65        +0.00
fast     desc in       hold   21.52      21.53         -0.01
fast     desc_ready    setup  439.40     439.58        -0.18
fast     desc_ready    hold   81.59      81.40         +0.19
fast     res out       setup  384.50     384.68        -0.18
fast     res out       hold   44.08      43.95         +0.13
fast     res_ready     setup  407.61     407.66        -0.05
fast     res_ready     hold   74.67      74.50         +0.17
fast     pay in        setup  396.50     396.27        +0.23
fast     pay in        hold   19.25      19.22         +0.03
fast     pay_tready    setup  393.68     393.93        -0.25
fast     pay_tready    hold   55.38      55.14         +0.24
=======  ============  =====  =========  ============  ==========

At the typical and fast corners the worst ``res_ready`` hold path ends at
``skid_valid``, which the list holds, so only the slow corner moved.

Moved arc
~~~~~~~~~

``make handoff-check-moved`` copies the views, lowers every value of the slow
view's ``res_ready`` hold check (``hold_rising`` from ``clk_core``, 128 values)
by 3 ps with ``tests/cases/read_back/move_arc.py`` and passes only when the
read-back fails on that comparison alone. The view then promises 3.34 ps more
hold slack than the reference:

.. code-block:: text

   move arc: 128 values of res_ready hold_rising from clk_core moved by -3 ps
     slow res_ready hold: view 171.63 ps, sign-off 168.29 ps (res_ready to u_formatter.out_valid$_DFFE_PP_/D)
   read back: FAIL, 36 slacks at 3 corners against the worst path through each port group, views at most 3.34 ps above the sign-off (limit 2) and 0.43 ps below it (limit 2); sign-off run PARTIAL
   handoff-check-moved: the check failed on the moved arc alone, as it must

The release 1.4 read-back script passed the same moved view, 0.27 ps below its
listed 171.90 ps. The check with the arc raised by 3 ps instead failed too
(165.63 ps, 2.66 ps below). Without a port paths file the read-back stops
with ``cannot run: no port paths``. The read-back of the three views takes
about 3 s, and the port paths of the three corners took 6.5 minutes side by
side on one thread each. ``tests/test_read_back.py`` covers the arc mover, the
reading of the port paths and the comparison on small cases, including the
3 ps cases, in under a second.

A group that the list leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the first clean-checkout layout of release 1.5 the read-back stopped with
``cannot run: sign-off func SS: no paths for res_ready hold``: at SS no end
point's worst hold path in the list starts at ``res_ready``, so the bound that
the list gave each group was missing. The list still gives every end point
its worst path, so a group's worst port path cannot lie below the listed
worst slack at the same end point. Where a group has no listed path, the
read-back now holds its reference to that figure, prints it with an ``e``
after it, and refuses to run when the end point is not listed either or when
the reference lies more than 0.01 ps below it. On that layout's views it then
passed all 36 comparisons, within 0.50 ps above and 0.53 ps below; the slow
``res_ready`` hold reference was 164.97 ps against 122.72 ps listed at
``u_formatter.out_valid`` (whose worst hold path starts at its own output).
``tests/test_read_back.py`` has four more cases: an unlisted group held to its
end point, the same failing on a view moved by 3 ps, a reference below the
end point's listed figure and an end point that the list lacks, each of the
last two stopping the check.

Views one corner a session
~~~~~~~~~~~~~~~~~~~~~~~~~~

With several corners loaded, a written view can take the delays of another
corner, which hides hold misses at the top. The views are written one corner
a session: ``make handoff`` runs ``flow/handoff.tcl`` once for each view, with
that corner's libraries alone and no corner definitions. In the release 1.4
logs each session read the 10 cell libraries of its own corner (SS, TT or FF)
and the three macros, and the first entry of the views' ``desc_ready`` rise
arc differs as it should (381.93, 277.04 and 217.40 ps).

Commands
~~~~~~~~

From this checkout, on release 1.4's views and slack run (read only):

.. code-block:: text

   make stack
   make handoff-check HANDOFF=<release 1.4 build>/handoff HANDOFF_SIGNOFF=<release 1.4 build>/so_slack \
     HANDOFF_CHECK=build/handoff_check -o handoff -o <release 1.4 build>/so_slack/report.json -j 3
   make handoff-check-moved HANDOFF=<release 1.4 build>/handoff HANDOFF_SIGNOFF=<release 1.4 build>/so_slack \
     HANDOFF_CHECK=build/handoff_check -o handoff -o <release 1.4 build>/so_slack/report.json
   python3 -m pytest tests/test_read_back.py

The two ``-o`` options keep make from writing the views again and from
running a sign-off into the release folder.

Not checked
~~~~~~~~~~~

The port paths follow the functional mode only, as the views do. Whether the
timer reads every net of the sign-off's SPEF was taken from its log, which
must hold no warning other than the kit's ``STA-1212`` lines. The
cross-check of a port's slack against its path search was not seen to fail,
since no bad input for it was found. The views were not written again
(``make handoff``), and the ECO layout's read-back (``make
eco-handoff-check``, which takes the same rules) was not run.
