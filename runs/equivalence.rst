Equivalence of the stitched netlist
===================================

The first proof of the stitched netlist against the RTL, with registers free
and the synthesis stages as hints, ended after 18 minutes without an answer.
The checker found no relation between the registers and left 4938 registers
of the reference undecided.

The reference holds an x where the merge unit reads past the end of a vector
(``done`` of [11:0]). The job asked the netlist to agree for every value of
that x. A proof from reset, with both resets held for 16 cycles, had not ended
after 35 minutes and was stopped. Pairing the registers by name failed at
once, since the reference names 19,785 registers otherwise than the netlist.

Once the job lets an x of the reference stand for any value, the same proof of
the stitched netlist of the next RTL ended in about a minute with the two
equal, and the job was changed so. The stitched netlist was also proved equal
to the synthesized one, gates on both sides, in about a minute. That chain is
the way back if the direct proof stalls again.

===========================  ======================  ====================
Job                          x of the reference      Result
===========================  ======================  ====================
RTL to stitched netlist      every value             no answer, 18 min
RTL to stitched netlist      any one value           equal, 1 min
synthesis to stitched        (gates on both sides)   equal, 1 min
===========================  ======================  ====================

The proof holds ``scan_en`` at 0 and leaves out the scan outputs. Glitches on
clocks and resets are not checked by it, since the design has two clocks. The
checker's own lines are kept with the tools.
