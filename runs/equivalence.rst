Equivalence of the stitched netlist
===================================

The first proof of the stitched netlist against the RTL, in mode replace with
the synthesis stages as hints, ended after 18 minutes without an answer:

.. code-block:: text

   diagnosis: 4938 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The reference holds an x where the merge unit reads past the end of a vector
(``done`` of [11:0]), and with ``golden_x: free`` the netlist must agree for
either value of that x. A proof in mode reset with both resets held for 16
cycles had not ended after 35 minutes and was stopped. Pairing the registers
by name failed at once: the reference names 19,785 registers differently from
the netlist.

With ``golden_x: dont_care`` the same job proved the stitched netlist of the
next RTL equal to the RTL in about a minute, and the job file was changed so.
The stitched netlist and the synthesized one were also proved equal in mode
settled, in about a minute, which is the fallback if the direct proof stalls.

========================  ===================  ==================
Job                       golden_x             Result
========================  ===================  ==================
RTL to stitched netlist   free                 inconclusive, 18 min
RTL to stitched netlist   dont_care            equivalent, 1 min
synthesis to stitched     (gates both sides)   equivalent, 1 min
========================  ===================  ==================

The proof holds ``scan_en`` at 0 and leaves out the scan outputs. With two
clocks ``control_rule`` is off, so glitches on clocks and resets are not
checked by it.
