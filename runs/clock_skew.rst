Clock skew by branch
====================

Release 1.4's clock check read a ``clk_core`` skew of 46.4 ps at SS on the
final layout, against the Timing chapter's target of 30 ps between registers.
The check takes the registers and the ten macro clock pins together. Split by
branch class (``make checks-clock-branches``, on release 1.4's final DEF and
the check's own extraction), most of the figure is the macros, which trail
the registers:

.. code-block:: text

   corner  class      sinks    max ps    min ps   mean ps   skew ps   depth
   slow    gated       8693     261.4     228.0     241.3      33.4     7-8
   slow    free        1866     257.7     226.5     236.4      31.2     7-7
   slow    macro         10     272.9     243.9     252.6      29.0     7-7
   slow    registers  10559     261.4     226.5     240.4      34.9
   slow    all        10569     272.9     226.5         -      46.4

The gated and free registers differ by 4.9 ps in their mean, so the gates'
branches are balanced against the free tree. The gates' own clock pins
(30 to 183 ps) lead their flip-flops as the tree builder places them. The
tree builder's report and ``report_clock_skew`` count them as sinks, but no
register is clocked there. The registers' own skew is 34.9 ps, and each class
alone is over 30 ps. The macro pins end 11.5 ps after the latest register and
16 ps after the free mean.

Cause
-----

The clock stage hangs each macro clock pin on a ``BUFx6f`` driven from the
net above the nearest free leaf buffer, so the pin sits at leaf depth with
25 fF behind one buffer. That buffer is slower than a leaf's, and its wire
runs to the macro's pin edge. On the tree's placement estimate the pins came
5.7 ps before to 30.0 ps after the registers' mean (trial t0 below), which
the Timing chapter does not allow (0 to 100 ps before the mean).

The registers' 35 ps comes from the routes. The tree builder reads its own
tree at 23.3 ps and expects routing to add about 25 ps, and the
late and early registers lie in different regions: on the tree's estimate
the decoder's, reader's and list's gated registers come latest (means 283 to
287 ps) and the replay bytes of the merge earliest (258.7 ps).

Change
------

After the macro buffers are hung, the clock stage times the tree on
placement estimates and moves each macro buffer's input one level up the
tree, repeatedly, until the pin leads the registers' mean arrival by at least
10 ps (``macro_clock_lead`` in the clock stage's script). It is a rule on
arrivals, so it holds on a new placement. On release 1.4's placement each
buffer climbed one or two levels, and the pins lead the mean by 11.7 to
48.2 ps on the flow's estimate. The tree builder's settings are unchanged.

Trials
------

Every trial ran the clock stage alone on release 1.4's placement
(``7_place.odb``), with 4 threads. Skew and insertion are at SS, by
``scripts/clock_branches.tcl`` on the stage's DEF: on placement estimates
after the tree (M5 wire values), and on the global routes' own SPEF after
the global-route stage. Setup SS and hold FF are the flow's figures at the
end of each stage. Clock buffers are those of both trees, the ten macro
buffers left out.

====  =============================  ========  =======  =======  =========  =========  ======  =========  ========  =======  =======  ========
Run   Change                         Stage     Gated    Free     Registers  Macros     All     Insertion  Setup SS  Hold FF  Clock    Hold
                                               skew     skew     skew       from mean  skew    (max)      (ps)      (ps)     buffers  buffers
====  =============================  ========  =======  =======  =========  =========  ======  =========  ========  =======  =======  ========
rel   release 1.4, final layout      extract   33.4     31.2     34.9       +12.2      46.4    272.9      +32.8     +6.6     1,392
t0    release 1.4's stage            tree      33.3     34.2     38.3       +19.9      44.5    303.2      +7.9      +5.0     1,016    478
t0                                   route     42.8     41.0     49.4       +16.2      61.0    314.0      +3.3      +8.0              127
t1    macro buffers climb            tree      37.7     32.3     37.9       -30.1      67.5    296.6      +25.9     +5.7     1,016    261
t1                                   route     47.8     40.1     48.5       -34.7      83.6    300.8      +7.0      +8.0              82
t2    t1 and ``-max_skew`` 20        tree      21.4     27.8     28.3       -17.2      43.6    336.1      +30.6     +5.3     1,322    285
t2                                   route     38.3     60.8     60.8       -21.7      83.6    358.8      +5.8      +8.1              116
t3    macros kept between the        tree      not run                                               +11.2     +5.3     1,016    290
      earliest register and the mean
t4    t3 and ``-max_skew`` 20        tree      not run                                               +12.5     +4.2     1,322    344
====  =============================  ========  =======  =======  =========  =========  ======  =========  ========  =======  =======  ========

The release row is the clock check's figure and the sign-off's slack. Its
clock cells are the whole count of the final netlist (1,392, with the
repairs' clock buffers), where the trials count the tree builder's. The
macros' column is the mean of the macro pins less the registers' mean. Hold
buffers are those of each stage alone. Setup before the global-route stage's
repair was -78.7 ps in t0 and -19.1 ps in t1. The final script was run once
more as t5 and gave t1's figures (+25.9 ps, +5.7 ps, 261 hold buffers).

Trial t1 is the change. The worst setup paths of release 1.4 run from the
program macros' read data into ``u_merge.empty``, and its worst hold from the
decoder's configuration word into the program macros' write data, so an
earlier macro clock helps both: setup after the tree rose by 18 ps and the
stage placed 217 fewer hold buffers. The registers' skew does not change.

Trial t2 asked the tree builder for 20 ps. Its own reading fell from 23.3 to
16.4 ps and the estimate after the tree to 28.3 ps, but it took 306 more
clock buffers, 40 ps more insertion and a register clock slew of 48.9 ps
(37.5 ps before), and on the global routes the registers' skew rose to
60.8 ps, worse than t1's 48.5 ps. A tighter tree at placement does not
survive the routes here, so the limit stays at 40 ps.

Trial t3 kept each macro between the earliest register and the mean, so that
the clock check, which counts the macros into its skew, would read only the
registers' spread. One level of the tree moves a pin by 25 to 35 ps, more
than that window (266.3 to 277.4 ps on the flow's estimate), so four macros
stayed up to 22.6 ps after the mean, and setup fell back to +11.2 ps.

Skew target
-----------

None of the trials brings the registers under 30 ps. The global routes read
the registers' skew about 14 ps above the extracted layout (t0: 49.4 against
34.9 ps on the same tree), so t1's 48.5 ps there suggests about 34 to 35 ps
on the final layout, as in release 1.4. Reaching 30 ps would need a tree
that holds its balance through routing. The one setting tried for it (t2)
cost 30% more clock buffers and 40 ps of insertion and lost its balance on
the routes.

With t1 the clock check will read the registers' skew plus the macros'
lead, since it takes both together. On the global routes that is 83.6 ps,
over its 80 ps limit, although the Timing chapter allows the lead and the
registers' skew is unchanged. On release 1.4's extracted layout the
registers' spread was 34.9 ps, so a lead of up to 48 ps would read about
70 to 83 ps there. The check and the chapter disagree on what they count,
and one of them must change before this tree can pass both.

What was not checked
--------------------

- No trial was routed in detail or extracted. Every trial figure is on the
  flow's estimates, which read the clock later and more spread than the
  extraction (release 1.4: insertion 272.9 ps extracted against 314.0 ps on
  the global routes).
- The clock tree's power was not measured. The trials give only the clock
  buffer counts.
- Trials t3 and t4 were judged on the stage's slack and counts alone.
- ``clk_pb`` was not split by class, and the Gray pointers' launching
  registers were not timed apart from the rest.
- The scan shift mode was not timed.

Release 1.5
-----------

The lanes of five candidates a cycle brought a new placement in a wider
outline, and the rule of trial t1 was tried on it before it was adopted. On
the same placement of the wide lanes (runs r15b and r15c, the flow's figures
after the eco stage) and on the placement of the gated wide lanes (trials A
and B, after global routing) it cost setup each time:

========  ===============================  ==========  ==========
Run       Placement                        Without     With t1
========  ===============================  ==========  ==========
r15b/c    wide lanes, after the eco stage  -0.0 ps     -7.4 ps
B/A       gated lanes, global routes       +19.0 ps    -3.6 ps
========  ===============================  ==========  ==========

The worst paths of these layouts run between registers of the merge (the
chunk's candidates and outcomes into the survivor queue) and from the capture
banks into the outcomes, and the climbing buffers moved the tree's upper
levels under them. Trial t1 was therefore not adopted, and the clock stage is
that of release 1.4. The clock check counts the macro pins into its skew, as
before.

On run r15b's layout (the flow's extraction after the eco stage, ``make
checks-clock-branches``) the registers' skew was 29.2 ps, within the Timing
chapter's 30 ps, and the macro pins trailed the registers' mean by up to
17.6 ps, which the chapter does not allow.
