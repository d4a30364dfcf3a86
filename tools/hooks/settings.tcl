# Hold repair pads only the ends that miss its margin. By default laypnr also pads ends that meet hold
# narrowly and aims past the margin: in the quadrant of release 1.0 that left 3,470 hold buffers, and the
# scan and port paths behind them 15 to 40 ps over the margin (runs/hold_buffers.rst).
set ::hold_repair_options {-hold_missed_only -hold_beyond 0}
