Grid strength against the drop limit
====================================

The first placement of the full netlist (85,905 cells) drew 84.5 mW at the
slow corner with the timer's default activity of 0.1, and the drop on the
feed points came to 3.19% on VDD and 3.41% on VSS, over the limit of 2.5%.
The worst points lay in the channel, between two bumps of the lattice. Each
bump was modelled as one point on each M7 strap under it, so the strap
carried the bump's whole current out of a single node. The macros' estimated
powers also replaced their Liberty power instead of adding to it, which the
sign-off does not do.

Two changes followed. A bump now feeds its straps every 2 um along its 16 um
pad, and each macro carries its Liberty power plus the estimate of the
specification, which raised the power to 102 mW. On that basis two grids were
placed from the same netlist:

=====  ===========  ===========  ==========  ==========  ============
Run    M5 width     M6 pitch     VDD drop    VSS drop    clk_core WNS
=====  ===========  ===========  ==========  ==========  ============
p02a   0.12 um      5.4 um       2.71%       2.79%       -384.0 ps
p02b   0.216 um     4.5 um       2.09%       1.80%       -77.0 ps
=====  ===========  ===========  ==========  ==========  ============

The grid of p02b was kept. The slack of both runs was set by the RTL of that
day, in which a path of about 55 cells ran from a program copy's read data
into the merge unit's bitmap. The difference between the two runs is the
repair's, not the grid's, since the repair of a clock that is missed by that
much varies widely from one placement to the next.

Not checked: the drop at the typical corner with the workload's activity,
which the sign-off judges.
