# Release 1.1 ECO, synthesis only: lines added after constraints/cattail_mic.func.sdc when the patched RTL
# is synthesized (mk/eco.mk). Neither the layout stages nor sign-off read this file.
#
# The DMA engine's array-clock paths miss the clock by up to 146 ps in synthesis. Synthesis then relaxes the
# array clock for the whole design and maps the new configuration logic for area, and the ECO's repair
# buffered its long wires with 597 cells (eco-route-4). The ECO takes from this synthesis only the cones of
# the configuration unit's new and changed registers; the DMA engine keeps release 1.0's cells and timing.
# With these paths out of the synthesis, the cones come out 62 cells smaller, the repair adds 465 cells in
# place of 602, and the flow's setup slack is met (eco-cells-3, runs/eco_conflict_stamp.rst).
set_false_path -through [get_cells {u_dma.*}]
