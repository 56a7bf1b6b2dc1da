# Hold buffers of a saved stage, by the kind of path that they delay

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Loads at the end of a string of hold buffers
proc endpoints {inst} {
    set found {}
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_hold_buffer $load]} {
            lappend found {*}[endpoints $load]
        } else {
            lappend found [list pin $iterm]
        }
    }
    return $found
}

# Driver at the start of a string of hold and port buffers
proc start_port {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [input_net $inst]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || !([is_hold_buffer $driver] || [string match input* [$driver getName]])} {
            return ""
        }
        set inst $driver
    }
    return ""
}

# Units of the registers that a hold buffer's loads reach through logic
proc register_units {ends} {
    set units {}
    set front {}
    foreach end $ends {
        lassign $end kind object
        if {$kind eq "pin"} {
            lappend front [$object getInst]
        }
    }
    for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach inst $front {
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
                dict set units [regsub {[\[.].*$} [string map {\\ ""} [$inst getName]] ""] 1
                continue
            }
            set net [output_net $inst]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getInst]
                }
            }
        }
        set front [lrange [lsort -unique $next] 0 63]
    }
    return [dict keys $units]
}

# First driver ahead of a string of hold buffers
proc start_driver {inst} {
    for {set depth 0} {$depth < 64 && [is_hold_buffer $inst]} {incr depth} {
        set net [input_net $inst]
        if {$net eq "NULL"} {
            return NULL
        }
        set inst NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "NULL"} {
            return NULL
        }
    }
    return $inst
}

set counts [dict create]
set other_groups [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr total
    set class other
    set ends [endpoints $inst]
    foreach end $ends {
        lassign $end kind object
        if {$kind eq "port"} {
            set class "output port"
        } elseif {[$object getMTerm] ne "NULL" && [[$object getMTerm] getName] eq "SI"} {
            set class "scan input"
            break
        } elseif {[[[$object getInst] getMaster] isBlock]} {
            set class "SRAM input"
            break
        }
    }
    if {$class eq "other" && [start_port $inst] ne ""} {
        set class "input port"
    }
    if {$class eq "other"} {
        set driver [start_driver $inst]
        if {$driver ne "NULL" && [[$driver getMaster] isBlock]} {
            set class "SRAM output"
        }
    }
    if {$class eq "other"} {
        set units [register_units $ends]
        if {[llength $units] > 0 && [lsearch -not -exact $units u_cfg_axi] < 0} {
            set class "clk_cfg register"
        }
    }
    if {$class eq "other"} {
        foreach unit [register_units $ends] {
            dict incr other_groups $unit
        }
    }
    dict incr counts $class
}

set report [open $::env(HOLD_REPORT) w]
puts $report "database $::env(HOLD_DB)"
puts $report "hold buffers $total"
foreach class {"scan input" "input port" "SRAM input" "SRAM output" "clk_cfg register" "output port" other} {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    puts $report [format "%-12s %6d" $class $count]
}
puts $report "ends of the other hold buffers, by unit"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $other_groups] {
    puts $report [format "  %-20s %6d" $unit $count]
}
close $report
puts [exec cat $::env(HOLD_REPORT)]
