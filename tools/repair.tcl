# The repair weighs a step's slack against its area. On the wide lanes at normal effort it
# stopped near +10 ps at SS with a third of the core free (run r15e), and a percent of the
# period bought up to 20 percent of area from release 1.5 on. At high effort (tools/stage.tcl)
# that price only added area: from one placement, 20 ended the eco rounds at +25.1 ps in
# 17,399 um2 of cells, 10 at +25.0 ps in 16,801 um2, 7 at +26.1 ps in 16,524 um2 and 5 at
# +23.8 ps in 16,759 um2 (runs r16t to r16w).
set_opt_config -area_per_period 7
