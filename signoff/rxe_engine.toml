include = ["signoff/rxe_engine.limits.toml", "signoff/rxe_engine.power.toml", "signoff/rxe_engine.common.toml"]
design = "design.json"

# The equivalence check's proofs of the wide lanes' final netlist against the synthesized one
# left 27 registers of the merge's queue and the capture unit's write fields undecided at the
# default time-outs (clean-checkout sign-off of 47a976d) and proved all of them at four times
# those time-outs (run record "Release 1.5"). patience multiplies every tool's time-out.
patience = 4

# The RTL check pairs registers by name. Of the wide lanes' registers, 889 bits keep no name
# that it can pair: the RTL's reading flattens the arrays of EP's chunk (u_merge.ep_cand with
# u_merge.entry_of, u_merge.ep_lane_islot), of the capture unit's free indices and of the
# merge's mark pointers (named by the top's mark_ptr) where synthesis keeps their dimensions
# (u_merge.ep_cand[23][35], u_capture.free_index[3][2][5], u_merge.ep_lane_ptr), and it joined
# one lane's stay register with an equal one. At four times the time-outs the check's proofs
# then took those bits as free and failed 1,023 registers that they feed (clean-checkout
# sign-off of 33fd0d1); at the default time-outs the same points had rested on its random
# runs and passed (47a976d). The equivalence tool proved the final netlist equal to the RTL
# with registers free, and the sign-off's equiv check proves it equal to the synthesized
# netlist (run record "Release 1.5").
[[retimed]]
registers = ["u_merge.ep_cand*", "u_merge.entry_of*", "u_merge.ep_lane_islot*", "u_capture.free_index*",
  "mark_ptr*", "g_lane*.u_lane.stay_reg*"]
reason = "synthesis keeps the dimensions of arrays that the RTL's reading flattens, and joins one equal register, so these bits have no partner by name"

# the layout under judgement; a run on a saved copy sets -D layout=FOLDER
[vars]
layout = "build/flow/final"
synth = "build/flow/synth"

# The specification plans about 50,000 cells and the locked 'cells' holds twice that as a
# synthesis ceiling. The ratio was 0.75 (1.5 times the planned size) until the backreference
# path's redesign added about 22,000 cells, then 0.8; the lanes of five candidates a cycle add
# about 19,000 more, so it is now 1.0, the ceiling itself.
[limits]
size_ratio = 1.0

[files]
synth = "$synth/rxe_engine.v"
def = "$layout/rxe_engine.def"
gds = "$layout/rxe_engine.gds"

# release 1.4: the block's own power with the holding registers behind clock gates, and the
# margins that release 1.1 signed off with kept in part
[[goal]]
figure = "block_power_mw"
value = "power_mw - macro_power_mw"
max = 8.5

# release 1.5: the lanes of five candidates a cycle take the cells from 77,109 to 99,490 at
# synthesis, and the repair's buffers and rebuilt logic on their paths with them, so that the
# cell area goes from 12,324.5 um2 (release 1.4) to 16,025.5 um2 (run r15n, 30% more); the
# bound keeps about 5% over it for changes after routing, as release 1.4's 12,964 did
[[goal]]
figure = "cell_area_um2"
max = 16800

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.005
