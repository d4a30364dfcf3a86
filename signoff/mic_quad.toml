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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched by location after global placement"

# Port budgets of the specification (Cattail-MIC specification, Quadrant port budgets), counted from the mean
# clock arrival at the quadrant's registers. The first entry that matches a port binds.
[[timing.port]]
name = ["req_out_*"]
output_ns = [-0.015, 0.505]

[[timing.port]]
name = ["req_in_*"]
input_ns = [0.030, 0.575]

[[timing.port]]
name = ["bank_*"]
output_ns = [-0.030, 0.480]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 1.0]
output_ns = [-0.030, 1.0]

# Slots, returned words, DMA and configuration
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.450]
output_ns = [-0.030, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Configuration inputs that no register reads. Registers are word-aligned, so address bits 1:0 are never
# decoded, and the widest field that reaches the quadrant is 15 bits (stream STEP, Cattail-MIC interface,
# Stream registers), so synthesis drops the capture flops of data bits 15 to 31.
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]",
  "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]",
  "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]",
  "cfg_wdata[31]"]
reason = "address bits 1:0 are a byte offset that word-aligned registers ignore, and no field is wider than 15 bits"
