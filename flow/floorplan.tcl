# Stage 1, floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design prs
read_constraints
setup_analysis

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Side of the bounding box from the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_area_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set side_exact [expr {sqrt($l_area_needed / 0.75)}]
set side [expr {round($side_exact / $side_grid) * $side_grid}]
if {$side_override ne {}} {
    set side $side_override
}
set half [expr {$side / 2.0}]
set l_area [expr {0.75 * $side * $side}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
set report [open $flow_dir/1_floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "macro_count %d" [llength $macros]]
puts $report [format "side_exact_um %.3f" $side_exact]
puts $report [format "side_um %.3f" $side]
puts $report [format "l_area_um2 %.1f" $l_area]
puts $report [format "utilization %.4f" $utilization]
close $report
puts [format "outline: cells %.0f um2, macros %.0f um2, S = %.2f um (exact %.2f), utilization over the L %.2f%%" \
    $cell_area $macro_area $side $side_exact [expr {100.0 * $utilization}]]

# Square die, rows removed from the notch below
set core_top [expr {$side - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $side $side] \
    -core_area [list $core_margin $core_margin $core_top $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Notch: south-east quadrant
set notch [list $half 0 $side $half]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] >= $half || [um [$box xMax]] <= $half} {
        continue
    }
    set name [$row getName]
    set origin [$row getOrigin]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set kept_sites [expr {int(([um [expr {round($half * $dbu)}]] - [um [lindex $origin 0]]) / [um [$row_site getWidth]])}]
    odb::dbRow_destroy $row
    if {$kept_sites > 0} {
        odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] \
            $orient $direction $kept_sites $spacing
    }
}
set notch_dbu [lmap value $notch {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$notch_dbu

# The obstructions stop half a row short of the notch edge, because the rails
# of the row just above the notch lie on that edge.
set obstruction_dbu [lreplace $notch_dbu 3 3 [expr {round(($half - 0.135) * $dbu)}]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$obstruction_dbu
    }
}

# Macro classes by instance name
set head_columns {}
set programs {}
set fifo {}
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {u_engine\D*(\d+)\D.*u_head\W.*u_sram_(lo|hi)} $name -> engine half_word]} {
        dict lappend head_columns $engine [list $half_word $name]
    } elseif {[regexp {u_engine\D*(\d+)\D.*u_extract\W.*u_program} $name -> engine]} {
        dict set programs $engine $name
    } elseif {[regexp {u_out_fifo\W.*u_sram_(lo|hi)} $name -> half_word]} {
        lappend fifo [list $half_word $name]
    } else {
        error "macro $name matches no floorplan class"
    }
}
if {[dict size $head_columns] != 4 || [dict size $programs] != 4 || [llength $fifo] != 2} {
    error "expected 4 head SRAM pairs, 4 extract programs and an output FIFO pair"
}

# Macro sizes from the first of each class
set sram_width [um [[[$block findInst [lindex $fifo 0 1]] getMaster] getWidth]]
set sram_height [um [[[$block findInst [lindex $fifo 0 1]] getMaster] getHeight]]
set program_master [[$block findInst [dict get $programs 0]] getMaster]
set program_width [um [$program_master getWidth]]
set program_height [um [$program_master getHeight]]
set column_height [expr {2 * $sram_height + $pair_gap}]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# A column is two SRAMs with the low word below. The extract program sits
# under the column, flush with the side that faces the engine.
proc place_column {pair x y orient} {
    set pair [lsort -index 0 $pair]
    set lower [lindex $pair [expr {[lindex $pair 0 0] eq "lo" ? 0 : 1}] 1]
    set upper [lindex $pair [expr {[lindex $pair 0 0] eq "lo" ? 1 : 0}] 1]
    set x [snap $x 0.054]
    place_macro -macro_name $lower -location [list $x [snap $y 0.27]] -orientation $orient
    place_macro -macro_name $upper -location [list $x [snap [expr {$y + $::sram_height + $::pair_gap}] 0.27]] -orientation $orient
}
proc place_program {name column_x column_y orient} {
    if {$orient eq "R0"} {
        set x $column_x
    } else {
        set x [expr {$column_x + $::sram_width - $::program_width}]
    }
    set y [expr {$column_y - $::program_gap - $::program_height}]
    place_macro -macro_name $name -location [list [snap $x 0.054] [snap $y 0.27]] -orientation $orient
}

# North-east quadrant: engine 0 against the east edge facing west, engine 1
# near the inner side facing east, both engines' logic between the columns.
set north_y [expr {$core_top - $north_channel - $column_height}]
set engine0_x [expr {$core_top - $sram_width}]
set engine1_x [expr {$half + $inner_channel}]
place_column [dict get $head_columns 0] $engine0_x $north_y R0
place_program [dict get $programs 0] $engine0_x $north_y R0
place_column [dict get $head_columns 1] $engine1_x $north_y MY
place_program [dict get $programs 1] $engine1_x $north_y MY

# South-west quadrant, planned on its own: the AXI band along the south edge
# stays free, engine 3 sits against the notch facing west, engine 2 near the
# west edge facing east.
set south_y [expr {$core_margin + $south_band + $program_height + $program_gap}]
set engine2_x [expr {$core_margin + $west_channel}]
set engine3_x [expr {$half - $sram_width}]
place_column [dict get $head_columns 2] $engine2_x $south_y MY
place_program [dict get $programs 2] $engine2_x $south_y MY
place_column [dict get $head_columns 3] $engine3_x $south_y R0
place_program [dict get $programs 3] $engine3_x $south_y R0

# North-west quadrant: output FIFO at the west edge facing the order tracker
set fifo_y [expr {$half + $inner_channel}]
place_column $fifo $engine2_x $fifo_y MY

# Macro legality: inside the core, clear of the notch and of each other, pins
# on a vertical edge
set core [$block getCoreArea]
set notch_box [odb::Rect [lindex $notch_dbu 0] [lindex $notch_dbu 1] [lindex $notch_dbu 2] [lindex $notch_dbu 3]]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        error "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name leaves the core"
    }
    if {[$box xMax] > [$notch_box xMin] && [$box yMin] < [$notch_box yMax]} {
        error "$name reaches into the notch"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "$name overlaps [$other getName]"
        }
    }
}

# Every macro's pins face a channel beyond the row halo, kept as a soft
# blockage. Global placement keeps logic out of it, so the pin fan-out has room
# to escape and the repair steps have room for buffers.
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set reach [expr {round(($tap_halo + $pin_channel) * $dbu)}]
    set halo [expr {round($tap_halo * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set channel [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]]
    } else {
        set channel [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    set blockage [odb::dbBlockage_create $block {*}$channel]
    $blockage setSoft
}

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $tap_halo \
    -halo_width_y $tap_halo

# Pins by interface, spread evenly over each edge range in bus order
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}
proc nearest_track {tracks value} {
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $value) < abs($best - $value)} {
            set best $track
        }
    }
    return $best
}
proc spread_pins {names edge range layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set width [expr {double([$layer getWidth]) / $::dbu}]
    set length [expr {4 * $width}]
    if {$edge eq "top" || $edge eq "bottom"} {
        set tracks [$grid getGridX]
        set size [list $width $length]
    } else {
        set tracks [$grid getGridY]
        set size [list $length $width]
    }
    set start [expr {[lindex $range 0] * $::side}]
    set step [expr {([lindex $range 1] - [lindex $range 0]) * $::side / max(1, [llength $names] - 1)}]
    set position $start
    foreach name $names {
        set along [expr {[nearest_track $tracks [expr {round($position * $::dbu)}]] / double($::dbu)}]
        switch $edge {
            top {set location [list $along $::side]}
            bottom {set location [list $along 0]}
            left {set location [list 0 $along]}
            right {set location [list $::side $along]}
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}
set pin_groups [dict create \
    clock [list top $pins_clock_north {clk_core clk_cfg rst_core_n}] \
    input [list top $pins_input_north {in_*}] \
    output [list left $pins_output_west {out_*}] \
    config [list bottom $pins_config_south {cfg_* rst_cfg_n}] \
    test [list right $pins_test_east {tck tms tdi tdo trst_n scan_en test_mode scan_in* scan_out*}]]
set placed_ports {}
dict for {group spec} $pin_groups {
    lassign $spec edge range patterns
    set names [port_names $patterns]
    if {$edge eq "top" || $edge eq "bottom"} {
        set layer $pin_layer_vertical
    } else {
        set layer $pin_layer_horizontal
    }
    spread_pins $names $edge $range $layer
    puts [format "pins %s: %d on the %s edge, %.2f to %.2f um, %s" $group [llength $names] $edge \
        [expr {[lindex $range 0] * $side}] [expr {[lindex $range 1] * $side}] $layer]
    lappend placed_ports {*}$names
}
set free_ports [lmap bterm [$block getBTerms] {
    if {[$bterm getName] in $placed_ports} continue
    $bterm getName
}]
if {[llength $free_ports] > 0} {
    error "ports without an interface edge: $free_ports"
}

save_stage 1_floorplan
