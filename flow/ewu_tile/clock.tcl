# Tile clock tree

# Clock nets run on M4 and M5, well below the platform's estimated resistance
set_wire_rc -clock -layer M5

# RVT buffers, like the flip-flops
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable -repair_clock_nets

# Gate balance, twice
# A gate moved up the tree loads the buffer above it and slows the groups
# beside it, so the groups are measured and balanced a second time.
source flow/lib/balance.tcl
source flow/lib/balance.tcl
