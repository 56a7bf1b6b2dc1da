# Stage 4, global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan_swap

# The placer ignores soft blockages, so the macro pin channels are held by
# hard copies for this step alone. Buffers may enter them later.
set block [ord::get_db_block]
set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend channels [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
global_placement -timing_driven -routability_driven -density $place_density
foreach channel $channels {
    odb::dbBlockage_destroy $channel
}
estimate_parasitics -placement

# Scan inputs are stitched in the next stage, so they may be open here.
check_endpoints {/SI$}
report_worst_slack -max
report_tns

save_stage 4_global_place
