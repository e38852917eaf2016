# The router's own settings, read by every stage after its database.

# High effort adds to setup repair and places the new logic again. At normal effort one netlist
# of the high-effort synthesis stood at -24.8 ps at SS after the clock tree and +4.2 ps after
# the eco rounds; at high effort the same netlist stood at +10.8 ps and +22.9 ps, in 300 um2
# less area (runs r16o and r16p). The effort is not kept in the database.
set_effort high

# Each input keeps a buffer of its own at its pin, and each output a buffer of its own, through
# every repair. Without it the timing-driven global placement buffered res_ready 82 um inside
# the block, and the hand-off views took that wire as a 21 fF pin load (run r16j).
set_opt_config -keep_port_buffers 1
