# Scan insertion and stitching

set scan_chains 8
set scan_band_height 10.8
set scan_exclude {^u_tap[./]}
set sync_first_stage {sync_stage1}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx4_ASAP7_75t_R
set scan_enable_leaf_fanout 32
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_R
set scan_enable_trunk_fanout 12
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_R

# Chains are cut again after the clock tree, leaf by leaf, over bands twice
# the height of those of the first stitch
set scan_leaf_band_height 21.6
