Routing in the outline sized at 48%
===================================

Run r04 laid the redesigned backreference path out in the outline of
release 1.0, which had been frozen with the first RTL and started at 55.9%
utilization. The specification asks for 48%. Runs r05 and r06 take the same
netlist (78,719 cells from the RTL of commit 2aa57a2, synthesis unchanged)
into an outline sized again from it by ``flow/size_floorplan.py``, which now
also counts the taps and the global placement's growth at the shares that
r04 measured. The core is 258.66 x 161.73 um and the die 262.98 x 166.05 um
(43,668 um2 against the goal of 44,000). Every script found its objects by
query, so only the figures of ``flow/settings.tcl`` changed. Both runs went
through the whole flow at eight threads.

Run r05 was judged by the whole sign-off command (``--out`` of its own) and
the own checks. Timing, clocks, drop, DRC and routing passed, and the
placed layout read exactly 48.0%. The sign-off's ``electrical`` check failed
on slew at SS in both modes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2108 s
           fail slew/func/SS: 11 pins over; worst rebuffer5/A 0.3334 ns (at most 0.32), rebuffer97/A 0.3324 ns (at most 0.32)

All eleven pins lie on one net of the scan enable's buffer tree, a
``BUFx2`` at (112, 95) um driving ten buffers spread over about 85 x 50 um.
The wider die made that net longer, but the cause is in the flow. The
functional constraints hold ``scan_en`` at 0, and the layout tool's timer
gives a net behind a case-analysis constant no slew of its own, so the
repair never saw the net (68.9 ps reported with the constraints, 333.2 ps
without, on the sign-off's SPEF). The sign-off's timer still propagates the
slew there. Every electrical repair and report of the flow now runs with the
enable's case analysis lifted, and r06 is r05 with that change.

r06 was judged by the sign-off's ``size``, ``electrical``, ``slack``,
``routing`` and ``clocks`` (``--only``) and the own clock, track, GDS, SLVT
and floorplan checks, all of which passed. The clean-checkout sign-off of
release 1.1 then rebuilt the same layout, byte for byte in its DEF, and judged
all of it (``release_1_1.rst``). The drop and the placed cell count of r06 in
the table come from that run.

=================================  ===================  ===================  ===================
Figure                             r04 (release 1.0)    r05                  r06
=================================  ===================  ===================  ===================
die                                243.81 x 154.17 um   262.98 x 166.05 um   262.98 x 166.05 um
utilization, placed / routed       55.9% / 58.2%        48.0% / 50.2%        48.0% / 50.3%
cells, synthesized / placed        78,719 / 92,463      78,719 / 92,654      78,719 / 92,955
setup WNS, func SS / TT / FF       +24.5 / +291.8 /     +52.3 / +308.3 /     +44.1 / +306.7 /
                                   +390.6 ps            +407.4 ps            +406.6 ps
setup WNS, shift SS                +644.8 ps            +658.8 ps            +659.0 ps
setup TNS, every corner and mode   0                    0                    0
hold WNS, FF / SS / TT             +10.4 / +34.4 /      +12.3 / +32.8 /      +11.9 / +28.2 /
                                   +21.1 ps             +22.7 ps             +22.5 ps
``clk_core`` insertion / skew, SS  277.8 / 43.3 ps      254.0 / 34.3 ps      254.1 / 34.0 ps
``clk_core`` insertion / skew, TT  208.2 / 38.3 ps      185.4 / 25.8 ps      185.0 / 23.9 ps
``clk_core`` insertion / skew, FF  168.8 / 35.8 ps      146.3 / 21.4 ps      147.5 / 21.6 ps
``clk_pb`` insertion / skew, SS    124.2 / 5.6 ps       124.2 / 4.4 ps       124.2 / 4.3 ps
clock slew at register pins, TT    28.0 ps              31.1 ps              32.3 ps
drop, SS, VDD / VSS                1.59% / 1.59%        1.56% / 1.57%        1.56% / 1.57%
M5 / M6 / M7 power share           24.1 / 26.2 / 21.9%  23.5 / 26.1 / 22.0%  23.5 / 26.1 / 22.0%
M5 / M6 / M7 signal use            17.0 / 21.5 / 12.3%  14.8 / 19.7 / 10.5%  14.8 / 19.6 / 10.3%
hold buffers                       4,487                4,631                4,639
DRC after detailed routing         0                    0                    0
sign-off ``electrical``            pass                 fail, 11 pins        pass
=================================  ===================  ===================  ===================

WNS is the worst slack of the sign-off's timing. No corner or mode had a
negative slack, so every TNS is zero. Insertion and skew come from the own
clock check (``make checks-clock``), from the clock pin to the registers' and
macros' clock pins, and its slow-corner figures are held to 350 and 80 ps.
The track shares come from ``make checks-tracks``.

The worst setup paths are the same family as in r04: a program copy's read
data through a lane's walk and the empty-group test into the merge's
``empty`` bits. The wider die did not make them worse. Their slack rose from
+24.5 to +44.1 ps, and the paths were not taken apart further to find why:

.. code-block:: text

   (slack ps)  startpoint                           endpoint
   +44.1       g_lane[1].u_lane.u_program.u_macro   u_merge.empty[3]
   +53.9       g_lane[3].u_lane.u_program.u_macro   u_merge.empty[7]
   +63.2       g_lane[2].u_lane.u_program.u_macro   u_merge.empty[5]
   +63.4       g_lane[0].u_lane.u_program.u_macro   u_merge.empty[1]
   +72.6       u_capture.g_bank[1].u_bank.u_macro   u_merge.unverified

Global routing of r06 ended with 606 gcell edges above the adjusted capacity,
by 612 tracks in all, each within its layer's free tracks, so with no
overflow (``GRT-9010``), and detailed routing ended with no violation. The layout picture shows
the logic at lower density than in r04, with open room along the north edge
and between the channel's clusters.

The floorplan check passes the placed layout of r06 at 48.0% and the routed
one at 50.3%. On the placed layout of release 1.0 with that release's
settings it fails as it must:

.. code-block:: text

   FAIL  utilization  55.9% (cells, taps and macros over the core), starting 48.0%
           55.9% of the core, wanted 47.0 to 49.0%

