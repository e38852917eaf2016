include = ["signoff/rxe_engine.limits.toml", "signoff/rxe_engine.power.toml", "signoff/rxe_engine.common.toml"]
design = "design.json"

# The equivalence check's proofs of the wide lanes' final netlist against the synthesized one
# left 27 registers of the merge's queue and the capture unit's write fields undecided at the
# default time-outs (clean-checkout sign-off of 47a976d) and proved all of them at four times
# those time-outs (run record "Release 1.5"). patience multiplies every tool's time-out.
patience = 4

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
