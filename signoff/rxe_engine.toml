include = "signoff/rxe_engine.limits.toml"
design = "design.json"

# The specification plans about 50,000 cells and the locked 'cells' holds twice that as a
# synthesis ceiling, so the ratio is tightened to keep the bar at 1.5 times the planned size.
[limits]
size_ratio = 0.75

[files]
synth = "build/flow/synth/rxe_engine.v"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement, and the RTL ties scan_out low"
