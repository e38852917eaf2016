Placement of the first netlist that meets timing
================================================

The RTL of this run synthesized to 60,550 cells (8521 um2 of cells, 10,713
flip-flops). The outline was sized again from it to 239.49 x 149.85 um, and
the flow ran through placement with timing repair at the slow corner, with the
functional constraints (5% derates, setup uncertainty of 38 ps on
``clk_core`` and 30 ps on ``clk_pb``).

==========================  ==============  ==============
Figure                      Before repair   After repair
==========================  ==============  ==============
utilization, cells+macros   46%             49%
``clk_core`` WNS            not timed       +33.1 ps
``clk_pb`` WNS              not timed       +300.5 ps
TNS                                         0
VDD drop at 82.6 mW                         1.88%
VSS drop at 82.6 mW                         2.22%
==========================  ==============  ==============

The worst paths of ``clk_core`` run into the merge unit's queue and compare
registers:

.. code-block:: text

   u_capture.write_en[2]        -> u_merge.queue[9][5]         33.15 (MET)
   u_merge.select_began[2][0]   -> u_merge.compare_last[2]     35.20 (MET)
   u_merge.select_start[0][0]   -> u_merge.compare_last[0]     35.34 (MET)
   u_capture.write_index[1][3]  -> u_merge.queue[9][13]        36.23 (MET)

The first is a chain of eight full adders (``FAx1``) in the merge unit after
a capture-unit register. The worst ``clk_pb`` path runs from the write
pointer to ``pay_tready`` with 300 ps to spare.

The scan swap replaced 10,691 flip-flops and left out the 22 stages of the
reset and pointer synchronizers. The eight chains hold 1336 or 1337
flip-flops, and chain 0 starts with the 726 ``clk_pb`` flip-flops. The flow
check passed: constraint names, endpoints, macros and supplies in both modes,
each check caught its planted fault, and the stitched netlist was proved equal
to the RTL.

Not checked here: hold, which is repaired after the clock tree; routing; the
drop at the typical corner with the workload's activity.
