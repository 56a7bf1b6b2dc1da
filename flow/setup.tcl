# Libraries, stage loading and saving, shared by every stage

foreach stage {kit floorplan power_grid scan place cts route finish} {
    source [file join [file dirname [info script]] settings $stage.tcl]
}

# Options that only our place-and-route tool takes come from the tool layer
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

set flow_dir $::env(FLOW_BUILD)
file mkdir $flow_dir
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Up to placement a stage times the slow corner alone. From the clock tree on
# it sets corners to {slow fast} before this file, so that repair sees hold at
# FF, and each Liberty view is written with one corner of its own.
if {![info exists corners]} {
    set corners slow
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ${corner}_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [set ${corners}_libs] {
        read_liberty $lib
    }
}
source $platform_dir/liberty_suppressions.tcl

# Behind the clock tree the port budgets follow the tree, so a stage that
# loads a database with a tree sets clock_tree_built before it reads the
# constraints. Its wires are estimated first, so that the register picked as
# the mean arrival is the one that sign-off, reading its parasitics, picks.
proc load_stage {name} {
    read_db $::flow_dir/$name.odb
    set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    if {$tree} {
        setup_analysis
        estimate_parasitics -placement
    }
    read_constraints
    if {$tree} {
        set_propagated_clock [all_clocks]
    } else {
        setup_analysis
    }
}

# A constraint whose object list comes out empty is only a warning in the
# timer, and would leave its paths untimed. Here it stops the stage.
proc read_constraints {} {
    sta::redirect_string_begin
    read_sdc $::env(FLOW_SDC)
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    set empty [regexp -all -line {not found|does nothing|is dropped} $messages]
    if {$empty > 0} {
        error "$empty constraints in $::env(FLOW_SDC) match nothing"
    }
}

# Endpoints without a timing check, and registers without a clock, stop the
# stage unless their pin matches the allowed pattern.
proc check_endpoints {{allowed {}}} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set report [sta::redirect_string_end]
    set found {}
    foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)$} $line -> pin]} {
            continue
        }
        if {$allowed eq {} || ![regexp $allowed $pin]} {
            lappend found $pin
        }
    }
    puts "timing setup: [llength $found] unconstrained or unclocked pins"
    if {[llength $found] > 0} {
        error "unconstrained or unclocked: [lrange $found 0 9]"
    }
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    puts "saved $name"
}

proc setup_analysis {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use
    if {[info commands tool_sizing_options] ne ""} {
        tool_sizing_options
    }
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Sign-off wants a buffer between every port and the logic behind it, and
# timing repair removes buffers that it finds it can do without, port
# buffers too (trst_n lost its own at the clock tree stage). An input whose
# net reaches anything but one buffer gets one again. Outputs are only
# counted, since a new buffer there would still share the port's net.
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set buffered 0
    set bare_outputs {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set iterms [$net getITerms]
        if {![llength $iterms]} {
            continue
        }
        if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            continue
        }
        if {[$bterm getIoType] ne "INPUT"} {
            lappend bare_outputs [$bterm getName]
            continue
        }
        set box [$bterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set name [regsub -all {[][]} [$bterm getName] _]
        insert_buffer -net [$net getName] -buffer_cell $::port_buffer -location $location \
            -buffer_name "port_buffer_again_$name" -net_name "port_net_again_$name"
        incr buffered
    }
    puts "port buffers: $buffered inputs buffered again, outputs without a buffer of their own: [llength $bare_outputs] $bare_outputs"
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

# Repair can leave buffers and inverters, and now and then a clock leaf
# buffer, that drive nothing. Such cells go, with the nets that only they
# drove, round by round until none is left. Port buffers stay.
proc remove_dead_cells {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set dead {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
                continue
            }
            set outputs {}
            set loads 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
                    incr loads
                }
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                lappend outputs $net
                if {$net eq "NULL"} {
                    continue
                }
                incr loads [llength [$net getBTerms]]
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                    }
                }
            }
            if {[llength $outputs] > 0 && $loads == 0} {
                lappend dead [list $inst $outputs]
            }
        }
        if {[llength $dead] == 0} {
            break
        }
        foreach entry $dead {
            lassign $entry inst outputs
            odb::dbInst_destroy $inst
            foreach net $outputs {
                if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
        }
    }
    puts "dead cells removed: $removed"
    return $removed
}
