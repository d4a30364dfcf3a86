# Cattail-MIC block top, release 1.1: the conflict time stamp as an ECO on release 1.0's routed top
include = ["signoff/cattail_mic.limits.toml", "signoff/cattail_mic_eco.frozen.toml"]
design = "designs/cattail_mic_eco.json"

# Views of the quadrant at each corner, from its build
[vars]
quad_views = "build/mic_quad/abstract"
layout = "build/eco/layout/final"

[files]
synth = "build/eco/synth/cattail_mic.v"
def = "$layout.def"
gds = "$layout.gds"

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

# Raw resets: each clears its own domain's synchronizers and reaches the other domain only at the first stage
# of a synchronizer there
[[crossing]]
scheme = "reset"
from = ["array_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each asserts asynchronously only in its own clock domain and is released there through a two-flop synchronizer; the other domain samples it through a two-flop synchronizer of its own, so that its registers take it on their own clock edges, on assertion and on release"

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

# Synchronized control between the clocks: Gray pointers of the five AXI4 FIFOs, the AHB request and
# acknowledge toggles, the DMA engine's run state that the fabric side's link reset follows, and that link
# reset, which the array side waits for before it clears its half of the link
[[crossing]]
scheme = "synchroniser"
from = ["u_dma.u_aw_fifo.wr_gray_q", "u_dma.u_aw_fifo.rd_gray_q", "u_dma.u_w_fifo.wr_gray_q", "u_dma.u_w_fifo.rd_gray_q",
        "u_dma.u_ar_fifo.wr_gray_q", "u_dma.u_ar_fifo.rd_gray_q", "u_dma.u_b_fifo.wr_gray_q", "u_dma.u_b_fifo.rd_gray_q",
        "u_dma.u_r_fifo.wr_gray_q", "u_dma.u_r_fifo.rd_gray_q", "u_ahb.u_fabric.request_toggle",
        "u_ahb.u_config.acknowledge_toggle", "u_dma.u_engine.run_q", "u_reset.u_fabric_link_sync.stage"]
reason = "Gray-coded FIFO pointers, handshake toggles and the two link flags, each through a two-flop synchronizer of mic_sync"

# Held data: FIFO words read behind a synchronized write pointer, and the AHB request and response words
# that stay steady from before their toggle is sent until it is acknowledged
[[crossing]]
scheme = "qualified"
from = ["u_dma.u_aw_fifo.memory", "u_dma.u_w_fifo.memory", "u_dma.u_ar_fifo.memory", "u_dma.u_b_fifo.memory",
        "u_dma.u_r_fifo.memory"]
reason = "an entry is read only once the synchronized write pointer shows it written, and is not written again until the synchronized read pointer shows it read"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_fabric.request_write", "u_ahb.u_fabric.request_word", "u_ahb.u_fabric.request_wdata",
        "u_ahb.u_config.response_rdata"]
reason = "held from before the request or acknowledge toggle is sent until the other side has answered it"

# HTRANS[1] alone tells an active transfer (NONSEQ, SEQ) from IDLE and BUSY, and the port treats NONSEQ and
# SEQ alike (Cattail-MIC interface, AHB-Lite)
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are served alike and IDLE and BUSY alike, so only HTRANS[1] is decoded"

# The ECO's own targets, from the patch's synthesized size (runs/eco_conflict_stamp.rst, Goals): the 643
# cells of the new and changed registers' cones and up to 10% more for repair; the 110 cells of release
# 1.0's read word that only the changed registers' old cones used; no release 1.0 cell moved, since all
# are held; and only the nets that the ECO's cells connect to rerouted (finding E4): the 868 nets that the
# insert stage changed and the 878 that the repair changed, 1,746 at most.
[[goal]]
figure = "cells_added"
max = 707

[[goal]]
figure = "cells_removed"
max = 110

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1746
