Sign-off of the redesigned block
================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
1184efc, with an empty build folder. It rebuilt the design from the RTL to
GDS (the same netlist and placement as run r04, byte for byte), ran the whole
sign-off command on eight cores and the project's own checks beside it, and
recorded the figures in ``runs/signoff.csv``. The sign-off took 63 minutes.
The clone had no copy of the specification's locked limits beside it, so the
lock check had nothing to compare and reported N/A (the report line names
the folder that it looked for, cut from the excerpt below).

.. code-block:: text

   N/A   lock         there is no [locked limits folder], so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 84 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  bench        16 of 16 items passed, 117 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 149 s
   PASS  placement    4 of 4 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 245 s
   PASS  grid         7 of 7 items passed, 272 s
   PASS  crossings    5 of 5 items passed, 400 s
   PASS  equiv        6 of 6 items passed, 654 s
   PASS  lvs          7 of 7 items passed, 1120 s
   PASS  electrical   13 of 13 items passed, 1955 s
   PASS  parasitics   3 of 3 items passed, 1966 s
   PASS  slack        36 of 36 items passed, 1971 s
   PASS  corners      11 of 11 items passed, 1972 s
   PASS  power        4 of 4 items passed, 2052 s
   PASS  macros       15 of 15 items passed, 2536 s
   PASS  gatesim      24 of 24 items passed, 2657 s
   PASS  ir           2 of 2 items passed, 3250 s
   PASS  rtl          6 of 6 items passed, 3251 s
   PASS  routing      6 of 6 items passed, 3381 s
   PASS  drc          3 of 3 items passed, 3486 s
   PASS  mutants      2 of 2 items passed, 3597 s
   PASS  exceptions   3 of 3 items passed, 3780 s
   PASS  constrained  19 of 19 items passed, 3781 s
   PASS  clocks       16 of 16 items passed, 3781 s
   PASS  sdc          23 of 23 items passed, 3782 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rxe_engine (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The only open item is the goal on ``step_cost_ratio_backref`` (1.211 against
1.05), which ``signoff/pending`` lists. The clone had no locked folder beside
it, so the lock check had nothing to compare; ``signoff lock`` in the working
checkout passed. Every own check passed: the four-state reset runs on the RTL
and the final netlist, the scan shift run (eight chains of 1408 or 1409), the
SLVT share (0%), the clock check, the track table, the GDS layer check (no
shape on M8, M9 or their vias) and the floorplan check (58.2% routed against
55.9% planned).

=============================  =====================
Figure                         Value
=============================  =====================
setup slack, func, SS          +24.5 ps
setup slack, func, TT / FF     +291.8 / +390.6 ps
setup slack, shift, SS         +644.8 ps
hold slack, func, FF           +10.4 ps
hold slack, SS / TT            +34.4 / +21.1 ps
clock slew at TT               28.0 ps
clk_core insertion / skew, SS  277.8 / 43.3 ps (own check)
drop, SS                       1.59% (10.0 mV), both rails
power, workload, SS            59.5 mW, 49.8 mW of it in the macros
synthesized cells              78,710 (77,719 without buffers and ties)
placed cells, cell area        92,463, 12,854 um2
utilization, routed            58.2%
DRC, routing                   0 violations
coverage, lines / branches     98.4% / 96.2%
mutants, all / control         93.3% / 100%
=============================  =====================

The worst setup path runs from a program copy through lane 3's walk and the
empty-group test into the merge's ``empty`` bits, the path that the third
backreference design added to EX (clock tree lines left out):

.. code-block:: text

   Startpoint: g_lane[3].u_lane.u_program.u_macro
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_merge.empty[7]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                       0.0436    0.0031    0.3110 ^ g_lane[3].u_lane.u_program.u_macro/clk (fakeram7_128x64)
        1   17.3238    0.0144    0.2398    0.5508 ^ g_lane[3].u_lane.u_program.u_macro/rd_out[1] (fakeram7_128x64)
        1    8.0126    0.0165    0.0237    0.5745 v rebuffer12458/Y (INVx8_ASAP7_75t_L)
        7    9.9395    0.0235    0.0181    0.5926 ^ rebuffer12459/Y (INVx8_ASAP7_75t_L)
        1    1.2818    0.0198    0.0206    0.6132 v remap32678/Y (NOR2x1_ASAP7_75t_L)
        3    2.6858    0.0510    0.0277    0.6409 ^ remap34072/Y (NAND3x1_ASAP7_75t_L)
        1    0.6869    0.0201    0.0138    0.6547 v u_merge._31321_/Y (AOI21x1_ASAP7_75t_L)
        3    2.8856    0.0215    0.0389    0.6935 v remap11008/Y (AO22x2_ASAP7_75t_L)
        2    2.4558    0.0134    0.0271    0.7207 v rebuffer8621/Y (BUFx3_ASAP7_75t_L)
        1    1.5062    0.0227    0.0267    0.7474 v u_merge._31407_/Y (XNOR2x1_ASAP7_75t_L)
        1    0.6900    0.0167    0.0258    0.7732 v u_merge._33136_/Y (XNOR2x1_ASAP7_75t_L)
        8    7.7790    0.0439    0.0489    0.8221 v u_merge._36275_/Y (AO22x2_ASAP7_75t_L)
        3    2.7745    0.0182    0.0380    0.8601 v u_merge._36463_/Y (AND3x2_ASAP7_75t_L)
        3    2.4956    0.0173    0.0312    0.8914 v u_merge._36465_/Y (AND2x2_ASAP7_75t_L)
        1    3.9641    0.0314    0.0529    0.9443 v u_merge._39280_/Y (AO32x2_ASAP7_75t_L)
       25   26.0013    0.0630    0.0326    0.9769 ^ u_merge._39281_/Y (INVx6_ASAP7_75t_L)
        1    0.6748    0.0186    0.0533    1.0302 ^ u_merge._39576_/Y (OA222x2_ASAP7_75t_L)
        1    0.6793    0.0149    0.0250    1.0552 ^ u_merge._39577_/Y (OA21x2_ASAP7_75t_L)
        3    8.6934    0.1160    0.0850    1.1402 ^ remap34244/Y (AND5x1_ASAP7_75t_L)
        1    0.5599    0.0140    0.0406    1.1808 ^ remap11732/Y (OA22x2_ASAP7_75t_L)
        2    6.1550    0.0501    0.0555    1.2362 ^ u_merge._45791_/Y (OA222x2_ASAP7_75t_L)
        2    2.3800    0.0220    0.0370    1.2733 ^ u_merge._49907_/Y (OA22x2_ASAP7_75t_L)
        3    2.9630    0.0309    0.0199    1.2932 v u_merge._49925_/Y (AOI21x1_ASAP7_75t_L)
        1    1.4123    0.0150    0.0352    1.3284 v u_merge._49927_/Y (AO21x2_ASAP7_75t_L)
        1    0.9666    0.0219    0.0164    1.3448 ^ remap34393/Y (AOI21x1_ASAP7_75t_L)
        1    0.6439    0.0141    0.0112    1.3560 v remap34394/Y (OAI21x1_ASAP7_75t_L)
        1    0.9903    0.0157    0.0261    1.3820 v u_merge._51981_/Y (AO21x1_ASAP7_75t_L)
        1    0.5493    0.0181    0.0136    1.3956 ^ remap12324/Y (OAI21x1_ASAP7_75t_L)
                       0.0181    0.0000    1.3956 ^ u_merge.empty[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           1.3956   data arrival time
   
                                 1.2500    1.2500   clock clk_core (rise edge)
                       0.0242    0.0004    1.4817 ^ u_merge.empty[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0380    1.4437   clock uncertainty
                                 0.0100    1.4537   clock reconvergence pessimism
                                -0.0336    1.4201   library setup time
                                           1.4201   data required time
   -------------------------------------------------------------------------------------
                                           1.4201   data required time
                                          -1.3956   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0245   slack (MET)

The worst hold path is a scan shift path in the capture unit, from an early
register to a capture-data register, timed in func at FF (clock tree lines
left out):

.. code-block:: text

   Startpoint: u_capture.g_lane[3].early[234]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_capture.g_lane[0].stored[234]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
        1    2.2017    0.0163    0.0241    0.0864 ^ u_capture.g_lane[3].u_early_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                       0.0197    0.0034    0.1437 ^ u_capture.g_lane[3].early[234]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.5091    0.0178    0.0392    0.1830 v u_capture.g_lane[3].early[234]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0178    0.0001    0.1831 v u_capture.g_lane[0].stored[234]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.1831   data arrival time
   
                                 0.0000    0.0000   clock clk_core (rise edge)
        1    2.7753    0.0199    0.0311    0.1029 ^ u_capture.g_lane[0].u_data_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                       0.0187    0.0031    0.1671 ^ u_capture.g_lane[0].stored[234]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1751   clock uncertainty
                                -0.0095    0.1656   clock reconvergence pessimism
                                 0.0070    0.1727   library hold time
                                           0.1727   data required time
   -------------------------------------------------------------------------------------
                                           0.1727   data required time
                                          -0.1831   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0104   slack (MET)
