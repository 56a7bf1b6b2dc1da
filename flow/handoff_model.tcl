# Liberty model of the final stage for one mode at one corner, on sign-off's
# parasitics of that corner, in a session of its own

set corners $::env(VIEW_CORNER)
source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/$::env(VIEW_STAGE).odb
read_sdc $::env(HANDOFF_MODEL_SDC)
setup_analysis
read_spef $::env(HANDOFF_SPEF)

# A driver that the SPEF misses would be timed without its wire. Drivers of
# nets without a load, and unused outputs such as an adder's carry, have no
# wire to extract and are only counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
    error "cannot read the parasitic annotation report"
}
set block [ord::get_db_block]
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} {
        continue
    }
    if {[regexp {^(.+)/([^/]+)$} $driver -> inst_name pin_name]} {
        set net [net_of [$block findInst $inst_name] $pin_name]
    } else {
        set net [[$block findBTerm $driver] getNet]
    }
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend missing $driver
    } else {
        incr unloaded
    }
}
puts "handoff: $unloaded drivers without a load and without parasitics"
if {[llength $missing]} {
    error "[llength $missing] loaded drivers have no parasitics in $::env(HANDOFF_SPEF): [lrange $missing 0 9]"
}

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name prs $::env(HANDOFF_LIB)
