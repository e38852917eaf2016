Clock slew at the macro leaves
==============================

A sign-off run on the first routed layout failed the clock check, with 252 of
10,380 clock pins over the slew limit at the typical corner:

.. code-block:: text

   fail slew/func/TT: 102.39 ps (at most 60), u_list.written[1][1]$_SDFFE_PP0P_/CLK; 252 of 10380 pins over

The pins over the limit were the registers of the leaves that the clock stage
had hung the macro clock pins on. Each macro clock pin loads 25 fF, as much as
some 40 register clock pins, and the leaf buffers had been sized for their
registers alone. The thread list put both of its pins (50 fF) on one leaf.

The clock stage now gives each of the ten macro clock pins a ``BUFx6f`` of its
own, placed 3 um outside the macro's pin edge and driven from the net above
the nearest ungated leaf buffer, so the macro is clocked at the same depth as
the registers of that leaf. A first try with one buffer for each macro left
the thread list's ``rclk`` at 57 ps, since its two pins lie far apart on the
pin edge, so the buffers are now one a pin. The netlist, outline and every
other setting are those of the first routed run.

===================================  =============  ==============  ===========
Figure                               First route    Buffer a macro  Buffer a pin
===================================  =============  ==============  ===========
worst clock slew, typical            103.5 ps       57.0 ps         36.7 ps
clock pins over 60 ps                252            0               0
``clk_core`` insertion, slow         275.5 ps       not measured    262.2 ps
``clk_core`` skew, slow              48.0 ps        not measured    33.7 ps
hold buffers after the tree          3,383          2,350           2,327
setup after the tree (flow)          +10.6 ps       +43.1 ps        +17.8 ps
routed setup, extracted (flow)       +25.2 ps       +23.5 ps        +43.2 ps
routed hold, fast (flow)             +11.9 ps       +9.4 ps         +11.6 ps
sign-off setup, func slow            +50.7 ps       not run         +62.9 ps
sign-off hold, fast                  +11.4 ps       not run         +10.7 ps
cell area (design area)              18,300 um2     not recorded    18,126 um2
===================================  =============  ==============  ===========

The slews of the first two columns were read with a script that times the
routed DEF and SPEF at the typical corner, and the sign-off figure of the first
column (102.39 ps) agrees with it within 1.2 ps. The clock figures come from
the project's clock check, run from a copy that also counts ``rclk`` of the
thread list. The routing ended with no violation after ten iterations (83 s),
with 702,590 um of wire and 952,306 vias, and no repair round on extracted
wires was needed.

Sign-off on a copy of this layout passed slack (36 items), electrical (13)
and clocks (16), the last with a worst clock slew of 35.3 ps at the typical
corner and a port skew of 13.3 ps on ``clk_core`` (limit 62.5 ps). Placement,
macros, grid and routing passed as well. DRC, LVS, power and drop were judged
only on the first routed layout, in a whole run that passed them.
