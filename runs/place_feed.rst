Feed model and the lower grid
=============================

The specification puts each rail's bumps on a 50 um lattice. The first question
was how to feed the grid from a bump. Fed at one point under each bump's
centre, the grid of p05 read over 4% on both rails, and eleven M7 strap pairs a
lattice pitch instead of nine took only a quarter of a point off:

======  =====================================  ==========  ==========
Run     Grid                                   VDD drop    VSS drop
======  =====================================  ==========  ==========
p06c    M7 9 pairs, one point a bump           4.41%       4.77%
p06d    M7 11 pairs, one point a bump          4.17%       4.52%
======  =====================================  ==========  ==========

A single point carries a bump's current, about 9 mA at the slow corner, into
one strap, and most of the drop lies within a few microns of it. A bump of
the chip meets every strap under its pad, so the flow feeds each strap of the
rail under a 16 um pad at points 2 um apart. That pad is an assumption of the
chip interface and is stated in the floorplan chapter.

With the pad, the lower grid decided the rest:

======  =====================================  ==========  ==========
Run     Grid                                   VDD drop    VSS drop
======  =====================================  ==========  ==========
p06e    M5 0.312 um every 5.4 um               1.82%       2.06%
p06f    M5 0.216 um every 2.7 um               1.58%       1.75%
p07     as p06f, macro straps every 1.35 um    1.78%       1.90%
======  =====================================  ==========  ==========

p06f also had macro straps every 1.35 um, as half the core pitch. A first try
of p07 with macro straps every 2.7 um read 2.10% and 2.28%, and its worst
point was the thread list macro, which draws about 7.5 mW (4.5 mW of its
Liberty power and the 3 mW that the specification adds). The macro straps
were therefore kept at 1.35 um. The netlists differ between p06 and p07, as
the RTL moved on, so the two groups compare only within themselves.

Every run met setup at placement (``clk_core`` between +33 and +58 ps,
``clk_pb`` near +300 ps). Not checked: routing congestion from the denser M5
straps, which take 16% of the M5 tracks, and the drop at the typical corner
with the workload's activity.
