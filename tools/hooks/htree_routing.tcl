# Layers of the H-tree's nets. The branches are routed first and at most 110 um long (95 um straight), so that
# they keep M6: one pushed down to M4 by the spine's crossing wires reached its pair of quadrants 16 ps after
# the other pair.
set_net_routing -layers M6-M7 [get_nets {htree_root_clk htree_repeat_clk}]
set_net_routing -layers M6-M7 -match_length 1 -max_length 110 [get_nets {htree_mid_w_clk htree_mid_e_clk}]
set_net_routing -layers M5-M7 -match_length 1 [get_nets {htree_tap_w_n_clk htree_tap_w_s_clk htree_tap_e_n_clk htree_tap_e_s_clk}]
