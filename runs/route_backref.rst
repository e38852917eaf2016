Routing the redesigned backreference path
=========================================

Run r04 took the RTL of the three backreference designs (see
``backref_throughput.rst``) through the whole flow at eight threads, in the
frozen outline of 239.49 x 149.85 um. The flow's settings did not change.
Sign-off's ``slack``, ``clocks``, ``electrical``, ``routing`` and ``size`` were
then run on its layout alone (``--only``), and all passed.

==============================  ===============  ===============
Figure                          r03 (11d7ed0)    r04
==============================  ===============  ===============
cells of the synthesized        56,773           78,719
netlist
flip-flops                      10,379           11,288
starting utilization            47.4%            55.9%
utilization, routed             50.5%            58.2%
placed cell area                10,078 um2       12,854 um2
setup, flow, func SS            not recorded     +12.5 ps
setup, sign-off                 +68.8 ps         +24.5 ps
hold, sign-off                  +10.5 ps         +10.4 ps
clk_core insertion, SS          260.8 ps         277.8 ps
clk_core skew, SS               33.0 ps          43.3 ps
DRC after detailed routing      0                0
scan chains                     1294 to 1295     1408 to 1409
==============================  ===============  ===============

The worst paths are new. They start at the program copies and run through a
lane's walk into the merge's ``empty`` bits (+12.5 ps at the flow's last
report), and from a capture bank's read data into the ``outcome`` registers
(+13.9 ps), both parts of the tests that the third design moved into EX.
Global routing first left 4,065 overflowed edges in the channel; its
incremental passes cleared them, and detailed routing ended with no
violation. The channel region now holds 30% more logic in the same width.
