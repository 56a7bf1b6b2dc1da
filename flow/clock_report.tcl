# Clock arrival reports

# Arrival of the rising clock edge at a pin, midway between early and late,
# from the timer's report for one corner
proc clock_pin_arrival {pin clock scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $pin
    set text [sta::redirect_string_end]
    set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    if {![regexp $pattern $text -> early late]} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

# Register and SRAM clock pins of each clock, with the clock gates and
# latches left out
proc clock_sinks {clock} {
    set registers {}
    set macros {}
    set block [ord::get_db_block]
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
        if {[$master isBlock]} {
            lappend macros $pin
        } elseif {![string match ICG* [$master getName]]} {
            lappend registers $pin
        }
    }
    return [list $registers $macros]
}

proc arrival_summary {pins clock scene} {
    set times {}
    foreach pin $pins {
        set time [clock_pin_arrival $pin $clock $scene]
        if {$time ne {}} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return {}
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# One line per clock, corner and kind of sink: count, earliest, mean and
# latest arrival, and their spread
proc write_clock_report {file_name} {
    set report [open $file_name w]
    puts $report [format "%-8s %-8s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min_ps mean_ps max_ps spread_ps]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        lassign [clock_sinks $clock] registers macros
        foreach scene [lmap scene [sta::scenes] {$scene name}] {
            foreach kind {registers macros} {
                set summary [arrival_summary [set $kind] $clock $scene]
                if {$summary eq {}} {
                    continue
                }
                lassign $summary count low mean high
                set line [format "%-8s %-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f" \
                    $clock $scene $kind $count $low $mean $high [expr {$high - $low}]]
                puts $report $line
                puts "clock $line"
            }
        }
    }
    close $report
}

# Mean arrival of the flops that drive an SRAM's inputs
proc driver_arrival {macro {scene slow}} {
    set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
    set clocks {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            set time [clock_pin_arrival $pin clk_core $scene]
            if {$time ne {}} {
                lappend clocks $time
            }
        }
    }
    if {![llength $clocks]} {
        error "no register on clk_core drives [$macro getName]"
    }
    return [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}]
}

proc write_sram_clock_report {file_name} {
    set report [open $file_name w]
    puts $report [format "%-45s %-6s %10s %8s %8s" sram corner drivers_ps sram_ps lead_ps]
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach scene [lmap scene [sta::scenes] {$scene name}] {
            set drivers [driver_arrival $macro $scene]
            set arrival [clock_pin_arrival [get_pins [$macro getName]/clk] clk_core $scene]
            puts $report [format "%-45s %-6s %10.1f %8.1f %8.1f" [$macro getName] $scene $drivers $arrival \
                [expr {$drivers - $arrival}]]
        }
    }
    close $report
}
