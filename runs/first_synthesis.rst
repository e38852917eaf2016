First synthesis and the lane count
==================================

The first whole netlist (run c03 in ``runs.csv``) came out at 66,717 cells,
10,675 of them flip-flops, against the planned 50,000. A synthesis of the same
RTL with the units kept apart gave the split below.

=======================  =========  =============
Unit                     Cells      Plan estimate
=======================  =========  =============
ordered merge            28,500     8,000
capture unit             16,200     12,000
replay unit              5,300      4,000
result formatter         2,200      2,000
step lanes (4)           2,000      4,800
thread list              1,500      1,200
sequencer                1,400      2,500
payload FIFO             1,200      1,500
descriptor decoder       1,100      1,500
window reader            900        800
=======================  =========  =============

The plan allows three lanes in place of four when the first synthesis lies
farther from 50,000 cells than three lanes would. The lanes themselves are
2,000 cells, so a fourth of them saves 500. The merge would lose a fourth of
its candidate positions, about 7,000 cells, which brings the estimate to about
59,000. That is nearer 50,000, but three lanes step at most three threads a
cycle, so a byte with T threads costs at least ceil(T/3) cycles. The workload's
figure is taken against max(ceil(T/4), 6) and must stay within 1.05, and its
forking patterns hold 20 to 40 threads a byte, where three lanes cost a third
more cycles. Three lanes would also need a list word of three threads, which
the plan does not give. ``LANES`` therefore stays at 4, and the size is
attacked in the merge instead.

The timing and size pass that followed (runs p05 to p07) rewrote the
allocator's search as a tree, moved reference marks and live-pair writes off
the critical paths and gave each history byte and live pair its own clock
gate. The netlist fell to 57,049 cells (10,379 flip-flops), still 14% above
the plan, most of it in the merge's twelve candidate positions and its
128-entry live-pair compare.
