Whole sign-off runs
===================

Two whole runs of the sign-off command were made, each on a saved copy of
``build/flow/final`` and the synthesized netlist (``-D layout=``,
``-D synth=``), so that the flow could go on meanwhile.

The first run judged the first routed layout (run r01). It failed three
checks:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": desc_data[80], ...
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 102.39 ps (at most 60), u_list.written[1][1]$_SDFFE_PP0P_/CLK; 252 of 10380 pins over
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for rxe_engine

Bits 93 to 80 of a descriptor are reserved in every kind, so no decoder reads
them, and they are now listed with that reason. The clock slew came from the
macro clock pins hung straight on register leaves, which
``route_clock_slew.rst`` describes with its fix (run r02). The record was
missing because no run had been recorded yet.

The second run judged the layout of run r02, built by the flow at commit
7456a58 from the RTL of commit 11d7ed0, and was recorded into
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rxe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==============  ==============
Figure                         First run       Second run
=============================  ==============  ==============
setup slack, func SS           +50.7 ps        +62.9 ps
hold slack, FF                 +11.4 ps        +10.7 ps
clock slew at TT               102.4 ps        35.3 ps
clock skew (sign-off)          48.5 ps         24.3 ps
drop, TT                       1.29%           1.29%
power, TT                      58.7 mW         58.7 mW
cell area                      10,252 um2      10,078 um2
verdict                        FAIL            PASS
=============================  ==============  ==============

The drop was then judged at the slow corner, which the requirements give for
every target, with ``[power] corner = "SS"`` and a run of the power and drop
checks alone on the same layout. It read 1.59% (10.0 mV) at 57.2 mW, and the
power figure of the record was renewed from it.

DRC ran on 80 of the die's 400 windows, as the command draws them, and LVS
traced metal and vias only, since the kit has no LVS deck. Figures through the
SRAMs rest on their typical-only views and are estimates.

A third whole run came from ``make signoff`` in a clean checkout of commit
7b9b0e5, whose flow routes in detail on the repaired global routes (run r03).
It rebuilt the design from the RTL to GDS in its own build folder and gave
SIGNOFF PASS with 29 checks, the record check included, at setup +68.8 ps and
hold +10.5 ps, with the drop judged at TT (1.29%). Every own check that the
target runs passed on that layout: the four-state reset runs on the RTL and
the netlist, the scan shift through all eight chains, the SLVT share (0%), the
clock tree (260.8 ps insertion, 33.0 ps skew at SS), the track table, the GDS
layer check and the floorplan check.
