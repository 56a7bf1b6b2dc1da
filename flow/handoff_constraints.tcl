# Constraints of one mode on the final stage, written flat, whole for the chip
# and without the driving cells for the timing models

set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(VIEW_STAGE)

set flat $::env(HANDOFF_SDC)
write_sdc $flat.part
set written [open $flat.part]
set body [read $written]
close $written
file delete $flat.part

# write_sdc leaves the units out, and the chip may time in ns. set_units
# makes a reader whose libraries use other units warn of it.
set whole [open $flat w]
puts $whole "# prs, mode $::env(HANDOFF_MODE), written flat from $::env(FLOW_SDC) on $::env(VIEW_STAGE)"
puts $whole "set_units -time ps -capacitance fF"
puts -nonewline $whole $body
close $whole

set model [open $::env(HANDOFF_MODEL_SDC) w]
foreach line [split $body \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $model $line
    }
}
close $model
