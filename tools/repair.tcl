# The repair weighs a step's slack against its area, and on the wide lanes it stopped near +10 ps
# at SS with a third of the core free (run r15e). A percent of the period may buy up to 20 percent
# of area here; at 10 the eco stage still stopped at +14.8 ps (run r15f).
set_opt_config -area_per_period 20
