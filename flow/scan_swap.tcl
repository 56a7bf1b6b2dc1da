# Stage 3, scan flops

source [file join [file dirname [info script]] setup.tcl]
# Constraints are not read, because they name flops that are about to be replaced.
read_db $flow_dir/2_power_grid.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQNx<n> takes the SDFHx<n> of its own threshold voltage. Both give
# QN, so the function is unchanged while scan_en is low.
set swapped 0
set kept {}
set left_out {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $scan_exclude $name]} {
        lappend kept $name
        continue
    }
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        if {![string match SDF* $master_name]} {
            lappend left_out "$name ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set clock [net_of $inst CLK]
    set data [net_of $inst D]
    set output [net_of $inst QN]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    if {$output ne "NULL"} {
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
connect_supplies

set report [open $flow_dir/3_scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "kept_off_chain [llength $kept]"
puts $report "not_scannable [llength $left_out]"
foreach name $left_out {
    puts $report "  $name"
}
close $report
puts "scan swap: $swapped flops swapped, [llength $kept] left to the TAP, [llength $left_out] without a scan twin"
if {[llength $left_out] > 0} {
    error "sequential cells without a scan twin: [lrange $left_out 0 9]"
}

save_stage 3_scan_swap
