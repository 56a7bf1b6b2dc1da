# Stage 12, power recovery on the routed block

set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] final_report.tcl]
source [file join [file dirname [info script]] settings recover.tcl]
load_stage 11_eco
read_spef $flow_dir/11_eco.spef

set block [ord::get_db_block]
set db [ord::get_db]

proc show_state {label} {
    set counts {R 0 L 0 SL 0}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        dict incr counts [lindex [split [$master getName] _] end]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDefUnits]
    puts [format "recovery %s: setup %.1f ps, hold %.1f ps, cell area %.1f um2, RVT %d, LVT %d, SLVT %d" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [expr {$area / $dbu / $dbu}] [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
}

# Cells that recovery may change: logic, repair and hold cells, and
# registers. The clock network keeps its cells, because a change there moves
# the arrivals that the tree and the port budgets were balanced for.
proc recoverable {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$inst isDoNotTouch]
            || [string match ICG* $name] || ![string match *_ASAP7_75t_* $name]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Worst setup and hold slack through a cell, over its signal pins
proc cell_slacks {inst} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock] || [get_property $pin direction] ni {input output}} {
            continue
        }
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}

# Threshold voltage recovery
# Cells with room go to a slower and less leaky threshold voltage: first
# SLVT to LVT, then LVT to RVT. An SLVT cell leaks about six times as much as
# its LVT twin, and that one six times as much as the RVT one. A swap keeps
# the footprint and the pins, so no wire changes. Cells are swapped in bands
# of slack, widest first, a chunk at a time, and the timer is updated once a
# chunk.
proc twin {master vt} {
    return [$::db findMaster [regsub {_(R|L|SL)$} [$master getName] "_$vt"]]
}

proc block_slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc swap_band {cells vt} {
    set swapped {}
    foreach inst $cells {
        set master [$inst getMaster]
        set slower [twin $master $vt]
        if {$slower ne "NULL"} {
            $inst swapMaster $slower
            dict set swapped $inst $master
        }
    }
    set kept [keep [settle $swapped]]
    # A chunk that went back as a whole is tried again in halves, since a
    # few cells on the paths under the margins take the rest back with them
    if {$kept == 0 && [llength $cells] >= 2 * $::recovery_chunk_min} {
        set half [expr {[llength $cells] / 2}]
        incr kept [swap_band [lrange $cells 0 [expr {$half - 1}]] $vt]
        incr kept [swap_band [lrange $cells $half end] $vt]
    }
    return $kept
}

# Cells whose swaps stay, each with the master it had before recovery;
# returns how many stay of this lot
set recovered {}
proc keep {swapped} {
    dict for {inst master} $swapped {
        if {![dict exists $::recovered $inst]} {
            dict set ::recovered $inst $master
        }
    }
    return [dict size $swapped]
}

# Cells on a path and the loads beside it. A swap changes the input pin's
# capacitance, so a swapped side load slows the path's driver, and a swapped
# register slows the clock of the registers on its leaf net.
proc path_neighbours {path} {
    set block [ord::get_db_block]
    set cells {}
    foreach point [get_property $path points] {
        set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
        if {$inst eq "NULL"} {
            continue
        }
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal] || [$net getSigType] eq "CLOCK"} {
                foreach load [$net getITerms] {
                    lappend cells [$load getInst]
                }
            }
        }
    }
    return [lsort -unique $cells]
}

# Swapped cells (cell to old master) go back where paths fell under the
# margins; returns those that stay
proc settle {swapped} {
    # Cells swapped together add up on a path that runs through several of
    # them, and a swap also changes the load on its driver. On each path
    # under the margins, the swapped cells with the longest delays go back
    # until their estimated share of the delay makes up the shortfall. The
    # next round checks again. After these rounds, every swapped cell on a
    # path still under the margins, or beside one, goes back.
    for {set round 0} {$round < $::recovery_rounds} {incr round} {
        lassign [block_slacks] setup hold
        if {$setup >= $::recovery_setup_margin && $hold >= $::recovery_hold_margin} {
            break
        }
        set returned 0
        foreach {delay margin} [list max $::recovery_setup_margin min $::recovery_hold_margin] {
            foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
                set shortfall [expr {$margin - [get_property $path slack]}]
                set delays {}
                set previous {}
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    set arrival [get_property $point arrival]
                    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
                    if {$previous ne {} && [get_property $pin direction] eq "output"
                            && $inst ne "NULL" && [dict exists $swapped $inst]} {
                        lappend delays [list $inst [expr {$arrival - $previous}]]
                    }
                    set previous $arrival
                }
                foreach pair [lsort -real -decreasing -index 1 $delays] {
                    if {$shortfall <= 0} {
                        break
                    }
                    lassign $pair inst cell_delay
                    if {[dict exists $swapped $inst]} {
                        $inst swapMaster [dict get $swapped $inst]
                        dict unset swapped $inst
                        incr returned
                        set shortfall [expr {$shortfall - $::recovery_delay_share * $cell_delay}]
                    }
                }
            }
        }
        if {$returned == 0} {
            break
        }
    }
    for {set round 0} {$round < $::recovery_rounds} {incr round} {
        lassign [block_slacks] setup hold
        if {$setup >= $::recovery_setup_margin && $hold >= $::recovery_hold_margin} {
            break
        }
        set returned 0
        foreach {delay margin} [list max $::recovery_setup_margin min $::recovery_hold_margin] {
            foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
                foreach inst [path_neighbours $path] {
                    if {[dict exists $swapped $inst]} {
                        $inst swapMaster [dict get $swapped $inst]
                        dict unset swapped $inst
                        incr returned
                    }
                }
            }
        }
        if {$returned == 0} {
            break
        }
    }
    lassign [block_slacks] setup hold
    if {$setup < $::recovery_setup_margin || $hold < $::recovery_hold_margin} {
        dict for {inst master} $swapped {
            $inst swapMaster $master
        }
        set swapped {}
    }
    return $swapped
}

# A block that starts under a margin keeps what it has there, so that the
# swaps are still judged against it
lassign [block_slacks] setup_start hold_start
set recovery_setup_margin [expr {min($recovery_setup_margin, $setup_start)}]
set recovery_hold_margin [expr {min($recovery_hold_margin, $hold_start)}]
show_state "before"
foreach {from vt} {SL L L R} {
    set candidates {}
    foreach inst [$block getInsts] {
        if {[regexp "_${from}\$" [[$inst getMaster] getName]] && [recoverable $inst]} {
            lappend candidates $inst
        }
    }
    foreach band $recovery_bands {
        set cells {}
        set left {}
        foreach inst $candidates {
            if {[regexp "_${from}\$" [[$inst getMaster] getName]]} {
                lappend left $inst
                set slack [lindex [cell_slacks $inst] 0]
                if {$slack >= $band} {
                    lappend cells [list $inst $slack]
                }
            }
        }
        set candidates $left
        set cells [lmap pair [lsort -real -decreasing -index 1 $cells] {lindex $pair 0}]
        set count 0
        for {set first 0} {$first < [llength $cells]} {incr first $recovery_chunk} {
            incr count [swap_band [lrange $cells $first [expr {$first + $recovery_chunk - 1}]] $vt]
        }
        puts [format "recovery: %d of %d cells with %d ps or more to %sVT" $count [llength $cells] $band $vt]
    }
    show_state "after the swaps to ${vt}VT"

    # SLVT cells that are left with room are tried one at a time, so that
    # every SLVT cell that stays has been seen to need it
    if {$from eq "SL"} {
        set tried 0
        set single {}
        foreach inst $candidates {
            set master [$inst getMaster]
            if {![string match *_SL [$master getName]] || [twin $master L] eq "NULL"
                    || [lindex [cell_slacks $inst] 0] < $recovery_setup_margin} {
                continue
            }
            incr tried
            $inst swapMaster [twin $master L]
            lassign [cell_slacks $inst] setup hold
            if {$setup >= $recovery_setup_margin && $hold >= $recovery_hold_margin} {
                dict set single $inst $master
            } else {
                $inst swapMaster $master
            }
        }
        set kept [keep [settle $single]]
        puts [format "recovery: %d of %d SLVT cells tried one at a time to LVT" $kept $tried]
        show_state "after the single swaps"
    }
}

# Slew
# A slower threshold voltage drives its load more slowly. The ECO left every
# pin under the Liberty limit less the margin; a recovered cell whose output
# slew now lies above that bound goes back to the master it had. A cell that
# goes back is faster than it was in the last timing, so setup only gains,
# and its master is the one the ECO met hold with.
set slew_limit [sta::max_slew_check_limit]
if {!($slew_limit > 50.0 && $slew_limit < 1000.0)} {
    error "recovery: slew limit read as $slew_limit, not in ps"
}
set slew_bound [expr {$slew_limit * (1.0 - $recovery_slew_margin / 100.0)}]
for {set round 0} {$round < $recovery_rounds} {incr round} {
    set returned 0
    dict for {inst master} $recovered {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            if {[get_property $pin slew_max] > $slew_bound} {
                $inst swapMaster $master
                dict unset recovered $inst
                incr returned
                break
            }
        }
    }
    puts [format "recovery: %d cells back for an output slew over %.1f ps (limit %.1f ps)" \
        $returned $slew_bound $slew_limit]
    if {$returned == 0} {
        break
    }
}
puts [format "recovery: %d slew violations of the limit on our own extraction" [sta::max_slew_violation_count]]
show_state "after the slew check"

set checks [final_checks 12_recover]
save_stage 12_recover
final_report 12_recover $checks
show_state "at the end, on our own extraction"
