# Stage 12, functional ECO on the 1.0 layout: the NO_MATCHES counter

set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] final_report.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] settings eco.tcl]
if {[info exists ::env(PNR_ECO_HOOKS)] && $::env(PNR_ECO_HOOKS) ne ""} {
    source $::env(PNR_ECO_HOOKS)
}
load_stage 11_eco

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Names in the patch are as the netlists print them; the database keeps
# the brackets of hierarchical names escaped.
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [odb_name $name]]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet $name]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The database as 1.0 left it
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "eco: [dict size $before] instances in the 1.0 database"

# Nets whose pins changed, or that reach a cell that is new, resized or
# moved, since a snapshot of the cells and of each net's pin count
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        dict set pins [$net getName] [llength [$net getITerms]]
    }
    return [list $cells $pins]
}

proc touched_nets {state} {
    lassign $state cells pins
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
            lappend touched $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [$inst getName]
            if {![dict exists $cells $cell]
                    || [dict get $cells $cell] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
                lappend touched $net
                break
            }
        }
    }
    return $touched
}

set start_state [snapshot]

# Timing of the 1.0 layout on our own extraction. Repair of the changed
# paths aims at the ECO margins, or at the slack that the 1.0 paths keep
# where that is less, so that it does not chase 1.0 paths that it may not
# change.
proc extracted_timing {name} {
    extract_parasitics -ext_model_file $::platform_dir/$::extraction_rules
    write_spef $::flow_dir/12_eco_counter_$name.spef
    read_spef $::flow_dir/12_eco_counter_$name.spef
}
extracted_timing start
set setup_start [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_start [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_margin [expr {min($eco_setup_margin, floor($setup_start))}]
set hold_margin [expr {min($eco_hold_margin, floor($hold_start))}]
puts [format "eco: 1.0 layout, setup %.1f ps, hold %.1f ps; repair aims at %.0f and %.0f ps" \
    $setup_start $hold_start $setup_margin $hold_margin]

# The router follows every edit from here on, from the routes of the 1.0
# wires, so that only changed nets get new routes
global_route -start_incremental

# Patch
source $::env(ECO_PATCH)
puts "eco: [llength $eco_cells] cells and [llength $eco_endpoints] changed endpoints in the patch"

# New cells
# Registers become scan flops of their own drive and threshold voltage, as
# in the scan stage.
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master sibling pins
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        set master SDFHx${drive}_ASAP7_75t_$vt
    }
    if {[string match ICG* $master] && $sibling ne ""} {
        set master [[[find_inst $sibling] getMaster] getName]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
    if {$inst eq "NULL"} {
        error "eco: $name could not be created"
    }
    dict set new_cells $name [list $inst $sibling $pins]
}

# New nets, and the cells and endpoints on each
set new_nets {}
set net_members {}
foreach {name record} $new_cells {
    lassign $record inst sibling pins
    foreach {pin kind net} $pins {
        if {$kind eq "new"} {
            if {![dict exists $new_nets $net]} {
                dict set new_nets $net [odb::dbNet_create $block $net]
            }
            dict lappend net_members $net $name
        }
    }
}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin kind net
    if {$kind eq "new"} {
        dict lappend net_members $net $name
    }
}

# Places
# Registers and the clock gate sit beside the 1.0 cell whose name is
# nearest to their own. A gate that reads or feeds 1.0 cells starts at
# their mean place; the others start at the mean place of the new cells
# around them, found in a few rounds.
set points {}
foreach {name record} $new_cells {
    lassign $record inst sibling pins
    if {$sibling ne ""} {
        dict set points $name [center [find_inst $sibling]]
    }
}
set endpoint_cells {}
foreach endpoint $eco_endpoints {
    set name [lindex $endpoint 0]
    dict set points $name [center [find_inst $name]]
    dict set endpoint_cells $name 1
}
proc routed_point {candidates} {
    set net [find_net [lindex $candidates 0]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    foreach iterm [$net getITerms] {
        return [center [$iterm getInst]]
    }
    return {}
}
proc mean_point {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set anchored {}
foreach {name record} $new_cells {
    lassign $record inst sibling pins
    if {$sibling ne ""} {
        continue
    }
    set anchors {}
    foreach {pin kind net} $pins {
        if {$kind eq "routed"} {
            set point [routed_point $net]
            if {$point ne {}} {
                lappend anchors $point
            }
        } elseif {$kind eq "new"} {
            foreach member [dict get $net_members $net] {
                if {[dict exists $endpoint_cells $member]} {
                    lappend anchors [dict get $points $member]
                }
            }
        }
    }
    if {[llength $anchors] > 0} {
        dict set points $name [mean_point $anchors]
        dict set anchored $name 1
    }
}
for {set round 0} {$round < 6} {incr round} {
    foreach {name record} $new_cells {
        lassign $record inst sibling pins
        if {$sibling ne "" || [dict exists $anchored $name]} {
            continue
        }
        set neighbours {}
        foreach {pin kind net} $pins {
            if {$kind eq "new"} {
                foreach member [dict get $net_members $net] {
                    if {$member ne $name && [dict exists $points $member]} {
                        lappend neighbours [dict get $points $member]
                    }
                }
            }
        }
        if {[llength $neighbours] > 0} {
            dict set points $name [mean_point $neighbours]
        }
    }
}

# Connections
# Where several nets of the 1.0 layout carry the value that a pin needs
# (a net and its buffered copies), the pin takes the one whose driver is
# nearest.
proc nearest_net {candidates point} {
    set best {}
    foreach name $candidates {
        set net [find_net $name]
        set driver_point [routed_point [list $name]]
        if {$driver_point eq {}} {
            continue
        }
        set length [distance $driver_point $point]
        if {$best eq {} || $length < [lindex $best 0]} {
            set best [list $length $net]
        }
    }
    if {$best eq {}} {
        return [find_net [lindex $candidates 0]]
    }
    return [lindex $best 1]
}
set tie_cells 0
foreach {name record} $new_cells {
    lassign $record inst sibling pins
    foreach {pin kind net} $pins {
        set iterm [$inst findITerm $pin]
        switch $kind {
            new {
                $iterm connect [dict get $new_nets $net]
            }
            routed {
                $iterm connect [nearest_net $net [dict get $points $name]]
            }
            const {
                set tie_master [expr {$net ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
                incr tie_cells
                set tie [odb::dbInst_create $block [$db findMaster $tie_master] "eco_counter_tie_$tie_cells"]
                set tie_net [odb::dbNet_create $block "eco_counter_tie_net_$tie_cells"]
                [$tie findITerm [expr {$net ? "H" : "L"}]] connect $tie_net
                $iterm connect $tie_net
                lassign [dict get $points $name] x y
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
            }
        }
    }
}
set reconnected 0
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin kind net
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    if {$kind eq "new"} {
        $iterm connect [dict get $new_nets $net]
    } else {
        $iterm connect [nearest_net $net [center $inst]]
    }
    incr reconnected
}
puts "eco: [dict size $new_cells] cells and [dict size $new_nets] nets added, $tie_cells tie cells, $reconnected endpoints moved to the new logic"

# Gates that only fed the old endpoints
set swept [remove_dead_cells]

# The new gates take the sites that the removed ones left, each the free one
# nearest to its start within reach, so that the new logic spreads over the
# rows as the old did
set freed {}
dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} {
        lassign [lindex $record 1] x y
        lappend freed [list $x $y]
    }
}
set reach [expr {$eco_site_reach * $dbu}]
set taken_sites {}
set snapped 0
foreach {name record} $new_cells {
    lassign $record inst sibling pins
    if {$sibling ne "" || ![dict exists $points $name]} {
        continue
    }
    set point [dict get $points $name]
    set best {}
    set index 0
    foreach site $freed {
        if {![dict exists $taken_sites $index]} {
            set length [distance $site $point]
            if {$length <= $reach && ($best eq {} || $length < [lindex $best 0])} {
                set best [list $length $index]
            }
        }
        incr index
    }
    if {$best ne {}} {
        set index [lindex $best 1]
        dict set taken_sites $index 1
        lassign [lindex $freed $index] x y
        set master [$inst getMaster]
        dict set points $name [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
        incr snapped
    }
}
puts "eco: $snapped of [dict size $new_cells] new cells on sites that removed gates left, of [llength $freed]"

set unplaced 0
foreach {name record} $new_cells {
    set inst [lindex $record 0]
    if {![dict exists $points $name]} {
        incr unplaced
        continue
    }
    lassign [dict get $points $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
if {$unplaced > 0} {
    error "eco: $unplaced new cells have nothing placed to start from"
}

# Clock of the new counter
# Its gate hangs on the leaf of the sibling gate and has that gate's size.
# Its output drives as many leaf buffers as the sibling's does, each placed
# beside its twin and loaded with the twins of that twin's flops, so that
# the new flops see the other counters' insertion delay.
set clock_buffers 0
foreach {name record} $new_cells {
    lassign $record inst sibling pins
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [net_of $inst GCLK]
    set twins {}
    foreach iterm [[net_of [find_inst $sibling] GCLK] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
            lappend twins $load
        }
    }
    set leaf_of {}
    foreach twin $twins {
        incr clock_buffers
        set buffer [odb::dbInst_create $block [$twin getMaster] "eco_counter_clkbuf_$clock_buffers"]
        set leaf [odb::dbNet_create $block "eco_counter_clknet_$clock_buffers"]
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $leaf
        $buffer setLocation {*}[$twin getLocation]
        $buffer setPlacementStatus PLACED
        dict set leaf_of [[net_of $twin Y] getName] $leaf
    }
    foreach iterm [$gated getITerms] {
        set flop [$iterm getInst]
        if {![$iterm isInputSignal] || [string match eco_counter_clkbuf_* [$flop getName]]} {
            continue
        }
        set twin_flop [find_inst [lindex [dict get $new_cells [string map {\\ ""} [$flop getName]]] 1]]
        set twin_leaf [[net_of $twin_flop CLK] getName]
        if {[dict exists $leaf_of $twin_leaf]} {
            $iterm disconnect
            $iterm connect [dict get $leaf_of $twin_leaf]
        }
    }
}
puts "eco: $clock_buffers leaf buffers for the new clock gate"

# Scan
# The new flops shift with the rest: each takes scan enable from the 1.0
# flop beside it, and every chain takes four or five of them in one run,
# spliced in after its member nearest to them, so that the chains stay
# balanced.
set scan_flops {}
foreach {name record} $new_cells {
    lassign $record inst sibling pins
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect [net_of [find_inst $sibling] SE]
        lappend scan_flops $name
    }
}
set scan_flops [lsort -dictionary $scan_flops]

# Chains of 1.0, from its chain file
set chain_file [open $::env(SCAN_CHAINS_IN)]
set chains {}
foreach line [split [read $chain_file] \n] {
    if {[regexp {"scan_in": "scan_in\[(\d+)\]"} $line -> number]} {
        lappend chains {}
    } elseif {[regexp {"instance": "([^"]+)", "clock": "([^"]+)", "kind": "([^"]+)"} $line -> name clock kind]} {
        set last [expr {[llength $chains] - 1}]
        lset chains $last [concat [lindex $chains $last] [list [list $name $clock $kind]]]
    }
}
close $chain_file
set chain_count [llength $chains]
if {$chain_count != $scan_chains} {
    error "eco: $chain_count chains in $::env(SCAN_CHAINS_IN), $scan_chains planned"
}

# Shares that keep every chain within one flop of the others
set lengths {}
foreach chain $chains {
    lappend lengths [llength [lsearch -all -index 2 $chain flop]]
}
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $scan_flops]}]
set order [lsort -integer -indices $lengths]
set shares [lrepeat $chain_count 0]
set extra [expr {$total % $chain_count}]
foreach index [lreverse $order] {
    set target [expr {$total / $chain_count + ($extra > 0 ? 1 : 0)}]
    if {$extra > 0} {
        incr extra -1
    }
    lset shares $index [expr {$target - [lindex $lengths $index]}]
}

# Each share is spliced in after the clk_core member nearest to the new
# flops whose successor is also a clk_core flop
set sum_x 0
set sum_y 0
foreach name $scan_flops {
    lassign [dict get $points $name] x y
    incr sum_x $x
    incr sum_y $y
}
set flops_point [list [expr {$sum_x / [llength $scan_flops]}] [expr {$sum_y / [llength $scan_flops]}]]
set next_flop 0
set new_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set share [lindex $shares $chain]
    set best {}
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        lassign [lindex $members $index] name clock kind
        lassign [lindex $members [expr {$index + 1}]] next_name next_clock next_kind
        if {$kind ne "flop" || $next_kind ne "flop" || $clock ne "clk_core" || $next_clock ne "clk_core"} {
            continue
        }
        set length [distance [center [find_inst $name]] $flops_point]
        if {$best eq {} || $length < [lindex $best 0]} {
            set best [list $length $index]
        }
    }
    set after [lindex $best 1]
    set segment [lrange $scan_flops $next_flop [expr {$next_flop + $share - 1}]]
    incr next_flop $share

    # Link: member, the new flops in turn, then the member's old successor
    set successor [find_inst [lindex $members [expr {$after + 1}] 0]]
    set link [[$successor findITerm SI] getNet]
    [$successor findITerm SI] disconnect
    foreach name $segment {
        set flop [find_inst $name]
        [$flop findITerm SI] connect $link
        set link [net_of $flop QN]
    }
    [$successor findITerm SI] connect $link
    set entries [lmap name $segment {list $name clk_core flop}]
    lappend new_chains [concat [lrange $members 0 $after] $entries [lrange $members [expr {$after + 1}] end]]
    puts [format "eco: chain %d takes %d new flops after %s, %.0f um from them" $chain $share \
        [lindex $members $after 0] [expr {double([lindex $best 0]) / $dbu}]]
}
set chain_entries {}
foreach chain $new_chains {
    set cells [lmap member $chain {format "{\"instance\": \"%s\", \"clock\": \"%s\", \"kind\": \"%s\"}" {*}$member}]
    lappend chain_entries [list [llength [lsearch -all -index 2 $chain flop]] $cells]
}
write_chain_file $::env(SCAN_CHAINS_OUT) $chain_entries
connect_supplies

# Placement
# Fillers give way to the new cells and come back where they still fit,
# under their own names. Every 1.0 cell is locked, so only new cells move.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}

proc legalize_new_cells {} {
    remove_fillers
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc restore_fillers {fillers} {
    set block [ord::get_db_block]
    set taken {}
    foreach inst [$block getInsts] {
        if {![dict exists $::before [$inst getName]]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set restored 0
    set displaced {}
    foreach filler $fillers {
        lassign $filler name master location orient
        lassign $location x y
        set width [[[ord::get_db] findMaster $master] getWidth]
        set clear 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
        }
        if {!$clear} {
            lappend displaced $name
            continue
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    puts "eco: $restored fillers back in place, [llength $displaced] displaced by new cells"
    return $displaced
}

legalize_new_cells

# Every 1.0 cell and every net that the patch left alone is held, and every
# 1.0 cell locked in place, so that repair can size, buffer and move only the
# new logic and the nets that it joined
proc hold_old_design {held} {
    set open_nets {}
    foreach net [touched_nets $::start_state] {
        dict set open_nets [$net getName] 1
    }
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::before [$inst getName]]} {
            $inst setDoNotTouch $held
            if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
                $inst setPlacementStatus [expr {$held ? "LOCKED" : "PLACED"}]
            }
            incr cells
        }
    }
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![dict exists $open_nets [$net getName]]} {
            $net setDoNotTouch $held
            incr nets
        }
    }
    if {$held} {
        puts "eco: [dict size $open_nets] nets open to repair, $cells cells and $nets nets held"
    }
}

# A 1.0 cell that repair resized would show here
proc resized_old_cells {} {
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    return $resized
}

# Design rules and setup of the new logic, on estimated wires. Estimates
# read the 1.0 paths some tens of ps worse than they are, and repair stops
# at them, so the new paths are finished after routing, on extracted wires.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $flow_dir/12_eco_counter_placed.odb
hold_old_design 1
set utilization_limit [expr {100 * $place_utilization_max}]
set setup_options {}
if {[info commands tool_eco_setup_options] ne ""} {
    set setup_options [tool_eco_setup_options]
}
repair_design -slew_margin $eco_slew_margin -max_utilization $utilization_limit
repair_timing -setup -setup_margin $setup_margin -max_utilization $utilization_limit {*}$setup_options
hold_old_design 0
puts "eco: [resized_old_cells] cells of 1.0 resized by repair"
legalize_new_cells
set displaced [restore_fillers $fillers]

# Routing of the changed nets
proc route_changes {state report} {
    set touched [touched_nets $state]
    set rerouted 0
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: [llength $touched] nets changed, $rerouted wires taken up"
    global_route -end_incremental
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report

    # The router stops when its count of markers no longer falls; a further
    # call goes on from its wires
    for {set call 1} {$call < 4 && [router_markers $report] > 0} {incr call} {
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report
    }
}

proc router_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    return $count
}
route_changes $start_state $flow_dir/12_eco_counter_route_drc.rpt

# Timing on our own extraction. Where the changed paths keep less than the
# ECO margins, one round of repair on them follows, and their nets are
# routed again.
extracted_timing routed
set setup_routed [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_routed [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed, setup %.1f ps, hold %.1f ps" $setup_routed $hold_routed]
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
if {$setup_routed < $setup_margin || $hold_routed < $hold_margin} {
    set routed_state [snapshot]
    global_route -start_incremental
    hold_old_design 1
    repair_timing -setup -setup_margin $setup_margin -max_utilization $utilization_limit {*}$setup_options
    set hold_options {}
    if {[info commands tool_hold_options] ne ""} {
        set hold_options [tool_hold_options]
    }
    repair_timing -hold -hold_margin $hold_margin -max_utilization $utilization_limit {*}$hold_options
    hold_old_design 0
    puts "eco: [resized_old_cells] cells of 1.0 resized by repair"
    legalize_new_cells
    set displaced [restore_fillers $fillers]
    route_changes $routed_state $flow_dir/12_eco_counter_repair_drc.rpt
}
set report [open $flow_dir/12_eco_counter_displaced.txt w]
puts $report [join $displaced \n]
close $report

# Fill of the sites that the removed gates left
filler_placement -prefix ECO_FILLER_ $filler_cells
connect_supplies

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [[$inst getMaster] getType] ne "CORE_SPACER"
            && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
puts "eco: $moved cells of 1.0 moved, [resized_old_cells] resized"

# The 1.0 cells that the change removed, for the frozen table of sign-off
set removed {}
dict for {name record} $before {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $record 0]]} {
        lappend removed [string map {\\ ""} $name]
    }
}
set report [open $flow_dir/12_eco_counter_removed.txt w]
puts $report [join [lsort $removed] \n]
close $report
puts "eco: [llength $removed] cells of 1.0 removed"

set checks [final_checks 12_eco_counter]
save_stage 12_eco_counter
final_report 12_eco_counter $checks
