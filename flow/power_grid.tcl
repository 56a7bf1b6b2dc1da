# Stage 2, power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# Extra M7 straps, interleaved with the regular ones, over the engines'
# logic between their SRAM columns, where the comparators switch every cycle.
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_engine\D*\d+\D.*u_head} [$inst getName]]} {
        set box [$inst getBBox]
        lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}]]
    }
}
set half [expr {double([[$block getDieArea] xMax]) / $dbu / 2.0}]
foreach quadrant {north south} {
    set edges {}
    foreach column $columns {
        lassign $column x_min x_max y_min
        if {($quadrant eq "north") == ($y_min > $half)} {
            lappend edges $x_min $x_max
        }
    }
    # The band runs from the inner side of the left column to the inner side
    # of the right one.
    set edges [lsort -real -unique $edges]
    set band_start [lindex $edges 1]
    set band_end [lindex $edges 2]
    set phase [expr {$m7_offset + $m7_pitch / 2.0}]
    set first [expr {ceil(($band_start - $core_x - $phase) / $m7_pitch) * $m7_pitch + $phase}]
    set count [expr {int(($band_end - $core_x - $first - 2 * $m7_width - $m7_spacing) / $m7_pitch) + 1}]
    puts [format "dense M7 over the %s engines: %.2f to %.2f um, %d pairs" $quadrant $band_start $band_end $count]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
        -offset $first -number_of_straps $count
}

# M8 and M9 mesh
# M8 pairs run on a subdivision of the bump pitch. M9 is a uniform mesh of
# narrow straps, VDD and VSS alternating, so that every pad of the
# checkerboard lands on about four straps of its own net. The deck caps M9 at
# 2 um wide, which rules out one wide strap a net under each pad.
set m8_offset [expr {fmod($bump_offset - $m8_width / 2.0 - $m8_spacing / 2.0 - $core_y, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
set m9_offset [expr {fmod($bump_offset - $core_x, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM columns: denser M5 over the arrays, joined to their M4 rails. The
# grids go by macro master, the head and FIFO SRAMs being one master.
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
foreach master [dict keys $macro_masters] {
    define_pdn_grid -macro -name $master -cells $master -halo {1.0 1.0 1.0 1.0} \
        -starts_with POWER -grid_over_boundary
    add_pdn_stripe -grid $master -layer M5 -width $m5_width -spacing $m5_spacing -pitch $sram_m5_pitch -offset $m5_offset
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen

# The bumps feed the grid from outside, so no terminals are required here. A
# part cut off from the rest only warns in the checker, so the error file is
# read instead.
foreach net {VDD VSS} {
    set errors $flow_dir/2_power_grid_$net.rpt
    file delete $errors
    check_power_grid -net $net -dont_require_terminals -error_file $errors
    if {[file exists $errors] && [file size $errors] > 0} {
        error "$net grid is not connected throughout, see $errors"
    }
}
save_stage 2_power_grid
