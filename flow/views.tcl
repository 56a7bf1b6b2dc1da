# Hand-off views of the final stage

set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set views $::env(VIEWS_DIR)
file mkdir $views
load_stage $::env(VIEW_STAGE)

write_verilog -remove_cells $filler_cells $views/prs.v

# The constraints are written twice, whole for integration and without the
# driving cells for the timing models, because a driving cell on the clock
# port would enter every arc of the model.
write_sdc $views/prs.sdc
set whole [open $views/prs.sdc]
set model [open $views/prs_model.sdc w]
foreach line [split [read $whole] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $model $line
    }
}
close $whole
close $model
write_abstract_lef -bloat_occupied_layers $views/prs.lef

extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $views/prs.spef
