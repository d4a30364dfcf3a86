# Cattail-MIC block top (cattail_mic)
include = "signoff/cattail_mic.limits.toml"
design = "designs/cattail_mic.json"

# Views of the quadrant at each corner, from its build
[vars]
quad_views = "build/mic_quad/abstract"

[files]
synth = "build/cattail_mic/synth/cattail_mic.v"
def = "build/cattail_mic/final.def"
gds = "build/cattail_mic/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cattail_mic.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cattail_mic.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

# The hardened quadrant, from its own build
[[macro]]
name = "mic_quad"
lef = "$quad_views/mic_quad.lef"
gds = "build/mic_quad/final.gds"
lib = { slow = "$quad_views/mic_quad.lib", typical = "$quad_views/mic_quad_tt.lib", fast = "$quad_views/mic_quad_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan flops are swapped in after the floorplan and its three chains stitched by location after global placement"

# Raw resets, released through the reset synchronizers of each domain
[[crossing]]
scheme = "reset"
from = ["array_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins, released through two-flop synchronizers in each clock domain"

# Scan ports in both modes: the fabric-clock chain first, then the array-clock chains
[[timing.port]]
name = ["scan_in[18]", "scan_out[18]"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.285]

# In scan shift the functional ports keep the functional budgets
[[timing.port]]
name = ["slot_*"]
modes = ["shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["axi_*", "ahb_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
