# Cattail-MIC quadrant partition (mic_quad)
include = "signoff/mic_quad.limits.toml"
design = "designs/mic_quad.json"

[files]
synth = "build/mic_quad/synth/mic_quad.v"
def = "build/mic_quad/final.def"
gds = "build/mic_quad/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mic_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mic_quad.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

# Scan flops are swapped in after the floorplan and stitched after global placement, so only the layout has them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched by location after global placement"

# Port budgets, from the mean clock arrival at the registers. Returned words pass the shifter ahead of their
# register, so the spine keeps 100 ps less of the period for them.
[[timing.port]]
name = ["ret_rdata*"]
input_ns = [0.0, 0.350]

# Scan chains in shift, with half the shift period on each side
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every other port: the spine's registers are one stage away
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
