# rxe_engine after the list-limit ECO (release 1.3): the patched copy of the RTL, model,
# testbench and vectors that `make eco-src` writes from eco/list_limit/, and the layout that
# the ECO stage writes from release 1.2's final database; the limits are the same locked ones
include = ["signoff/rxe_engine.limits.toml", "signoff/rxe_engine.power.toml", "signoff/rxe_engine.common.toml"]
design = "$eco/src/design.json"

# a run on another copy sets -D eco=FOLDER
[vars]
eco = "build/eco/list_limit"
layout = "$eco/final"
synth = "$eco/synth"
start = "build/flow/final"

# The resynthesized patched RTL holds 80,149 cells, buffers and ties aside, against 77,719 in
# release 1.2's synthesis, since synthesis maps the whole block anew; the ECO layout itself
# gains 129 cells. The bar is 81,000, still under the specification's planned ceiling.
[limits]
size_ratio = 0.81

# the resynthesized patched RTL, so that equiv and rtl prove the ECO netlist against the new RTL
[files]
synth = "$synth/rxe_engine.v"
def = "$layout/rxe_engine.def"
gds = "$layout/rxe_engine.gds"

# the start is release 1.2's final database as `make final` rebuilds it from the release commit
[frozen]
start = "$start/rxe_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_formatter._2494_", "u_formatter._2496_", "u_formatter._3291_", "u_formatter._3297_", "u_formatter._3488_", "u_formatter._3490_", "u_sequencer._1550_", "u_sequencer._1500_", "u_sequencer._1501_", "u_formatter._2244_", "u_formatter._3296_", "u_formatter._2243_", "u_formatter._2248_", "u_sequencer._1494_", "u_sequencer._1496_", "u_sequencer._1495_", "u_formatter._3295_", "u_formatter._2242_", "u_formatter._2247_", "u_sequencer._1493_", "rebuffer2370", "u_sequencer._0914_", "rebuffer1119", "rebuffer2371", "u_merge.replay_limit$_DFF_P_", "u_merge.replay_tag$_DFF_P_", "u_sequencer.close_over$_DFF_P_", "u_sequencer.list_limit_seen$_DFFE_PP_", "u_sequencer.pending_close$_DFF_P_", "u_sequencer.replay_pending$_DFFE_PP_"]
reason = "the gates are the old logic of the status bits 0 and 2 of the formatter's pending, skid and result registers and of the sequencer's flush, which the ECO removes once the new logic drives them (the ECO stage's removed.txt); the flip-flops are the ECO's new registers, whose clock pins join existing leaves of the tree"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
min = 0

[[goal]]
figure = "nets_rerouted"
min = 0

# release 1.2's goals and guards, held on the ECO layout
[[goal]]
figure = "block_power_mw"
value = "power_mw - macro_power_mw"
max = 9.3

[[goal]]
figure = "cell_area_um2"
max = 12964

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.005
