Repair round on the routed database
===================================

The stage after detailed routing extracts the routed wires, times both
corners and runs a repair round only where setup, hold or a slew,
capacitance or fanout limit misses its margin. A round opens an incremental
global route, repairs the design limits, setup and hold, legalizes the new
and resized cells, closes the incremental route and routes the touched nets in
detail. The database is written before the next extraction, which would drop
the router's patches.

On the first routed layout both margins (0 ps of setup, 5 ps of hold) were
met, so the stage passed the database on unchanged. To see a round work, the
stage was run once on that layout with trial settings of 40 ps for setup and
20 ps for hold and one round:

================================  ===========  ===========
Figure                            Routed       After round
================================  ===========  ===========
setup slack, slow                 +25.2 ps     +39.5 ps
hold slack, fast                  +11.9 ps     +19.8 ps
hold slack, slow                  +33.1 ps     +49.6 ps
hold buffers added                             2,620
cells resized for setup                        56
design area                       18,300 um2   18,507 um2
router violations                 0            0
================================  ===========  ===========

The round took under a minute, of which 11 s was the detailed route of the
changed nets. The trial's layout was not kept. A hold margin of 20 ps costs
about 1% of the cell area here, and the sign-off hold slack of 11 ps at the
fast corner does not call for it, so the stage keeps its margins of 0 and
5 ps.
