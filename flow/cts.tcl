# Stage 7, clock trees

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
load_stage 6_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc first_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Port buffers
# Sign-off wants a buffer between every port and the logic behind it. The
# placement stage left about 80 ports bare, mostly AXI inputs.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# SRAM clock gates off the clock net
# Each SRAM has a clock gate of its own. Left on clk_core, the gates would
# form a macro tree that the builder balances apart from the flops. They are
# taken off here and hung on the register tree once it stands.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set driver [driver_of [net_of $inst clk]]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "[$inst getName] is not clocked through a clock gate"
    }
    set gate [$driver getInst]
    if {[[net_of $gate CLK] getName] ne [[[$block findBTerm clk_core] getNet] getName]} {
        error "the clock gate of [$inst getName] is not on clk_core"
    }
    lappend sram_gates [list $inst $gate]
    [$gate findITerm CLK] disconnect
}
puts "clock tree: [llength $sram_gates] SRAM clock gates taken off clk_core"

# Each SRAM clock gate moves into the pin channel beside its SRAM's clock
# pin. Placement left some of them 90 um away, near their enable logic, and
# the SRAM's clock then hung on a long bare wire.
proc pin_side_location {macro pin_name offset} {
    set pin_box [[$macro findITerm $pin_name] getBBox]
    set macro_box [$macro getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $::dbu}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] / double($::dbu) - $::tap_halo - $offset}]
    } else {
        set x [expr {[$macro_box xMax] / double($::dbu) + $::tap_halo + $offset}]
    }
    return [list $x $y]
}
# The gate is also made stronger, since its branch must run ahead of the
# registers' own gates.
foreach pair $sram_gates {
    lassign $pair macro gate
    $gate swapMaster [$db findMaster $sram_gate_cell]
    lassign [pin_side_location $macro clk $sram_gate_offset] x y
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
detailed_placement

# Trees
set tree_options {}
if {[info commands tool_tree_options] ne ""} {
    set tree_options [tool_tree_options]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -apply_ndr none \
    {*}$tree_options
report_cts

# Stray sinks
# The builder leaves some registers 40 to 70 um from their leaf buffer. Their
# leaf wire routes on the low layers, so after routing they came out up to
# 27 ps after the mean arrival, where the estimate on the clock layer had
# shown nothing. Each register farther than the limit moves to the nearest
# leaf of the same clock source, which then drives at most a few more sinks.
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [net_of $inst A]
    }
    error "clock source of [$net getName] not found"
}
proc leaf_register {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$iterm isInputSignal] && ![$master isBlock] && [regexp {^(SDF|DFF)} [$master getName]]}]
}
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
            || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[leaf_register $iterm]} {
            dict lappend leaves [clock_source $net] [list $net [location [$driver getInst]]]
            break
        }
    }
}
set moved_sinks 0
set added {}
dict for {source nets} $leaves {
    foreach leaf $nets {
        lassign $leaf net driver_location
        lassign $driver_location driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![leaf_register $iterm]} {
                continue
            }
            lassign [location [$iterm getInst]] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance <= $stray_sink_distance} {
                continue
            }
            set best NULL
            foreach other $nets {
                lassign $other other_net other_location
                lassign $other_location other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                set taken [expr {[dict exists $added $other_net] ? [dict get $added $other_net] : 0}]
                if {$other_net ne $net && $other_distance < $distance && $taken < $stray_sink_added} {
                    set best $other_net
                    set distance $other_distance
                }
            }
            if {$best ne "NULL"} {
                $iterm disconnect
                $iterm connect $best
                dict incr added $best
                incr moved_sinks
            }
        }
    }
}
puts "clock tree: $moved_sinks registers moved to a nearer leaf"

# Trunk nets, which reach no register, macro or gate, get the double rule
lassign [split $clock_layers -] rule_low rule_high
set rule_layers $rule_low:$rule_high
create_ndr -name clock_double \
    -width [list $rule_layers *$clock_rule_multiple] \
    -spacing [list $rule_layers *$clock_rule_multiple]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set trunk 0
            break
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr trunk_nets
    }
}
puts "clock tree: $trunk_nets trunk nets on $clock_layers with rule clock_double"

# Small gated clocks get a buffer of their own, so that no gate drives its
# registers or its SRAM over a bare net.
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return -1
        }
        incr count
    }
    return $count
}
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [net_of $inst GCLK]
    set count [sink_count $net]
    if {$count < 0 || $count > $small_gated_clock} {
        continue
    }
    set sink $inst
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set sink [$iterm getInst]
        }
    }
    lassign [location $sink] x y
    set cell $clock_gate_buffer
    if {[[$sink getMaster] isBlock]} {
        lassign [pin_side_location $sink clk $sram_buffer_offset] x y
        set cell [lindex $sram_gate_buffers 0]
    }
    insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
        -buffer_name "clkgate_buffer_$gate_buffers" -net_name "clkgate_net_$gate_buffers"
    incr gate_buffers
}
puts "clock tree: $gate_buffers small gated clocks buffered"

estimate_parasitics -placement

# Taps of the register tree: outputs of the tree's buffers on clk_core
# ahead of any clock gate, each with the places of its driver and loads
set taps {}
set front [list [[$block findBTerm clk_core] getNet]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [net_of $inst Y]
            set points [list [location $inst]]
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} {
                    lappend points [location [$load getInst]]
                }
            }
            lappend taps [list $output [get_pins [$inst getName]/Y] $points]
            lappend next $output
        }
    }
    set front $next
}
puts "clock tree: [llength $taps] taps on the clk_core tree"

# Each SRAM clock gate gets a feed buffer of its own beside a tap of the
# register tree, so that the tap sees one small pin and its registers keep
# their arrival. The tap is the latest one that still clocks the SRAM the
# lead ahead of its drivers. The delay from tap to SRAM is guessed, then
# measured over a few tries, and far taps are taken only where no near one
# is early enough. Delay buffers ahead of the gate take up the rest, since
# the next tap is some 40 ps later, and the gate's buffer is sized last.
set tap_arrivals {}
foreach tap $taps {
    lappend tap_arrivals [clock_pin_arrival [lindex $tap 1] clk_core slow]
}

# A late SRAM costs hold buffers and an early one only setup slack that its
# inputs have, so lateness counts double.
proc lead_cost {error} {
    return [expr {$error > 0 ? 2.0 * $error : -$error}]
}

proc hang_error {clock_pin target} {
    estimate_parasitics -placement
    return [expr {[clock_pin_arrival $clock_pin clk_core slow] - $target}]
}

# Distance from a point to the nearest place of a tap, and that place
proc tap_reach {tap x y} {
    set best {}
    foreach point [lindex $tap 2] {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $point]
        }
    }
    return $best
}

# The feed moves to the tap's nearest place. Beyond twice the reach a
# repeater halfway to the gate keeps the gate's clock edge sharp. Feeds
# and repeaters drive long wires, so they take the trunk's rule.
proc hang_feed {feed gate tap point} {
    set input [$feed findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [lindex $tap 0]
    lassign $point x y
    $feed setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]

    set gate_pin [$gate findITerm CLK]
    set driver [[driver_of [$gate_pin getNet]] getInst]
    if {$driver ne $feed} {
        remove_delay_buffer $driver $gate_pin
    }
    lassign [location $gate] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > 2 * $::sram_hang_radius} {
        set name "sram_clock_repeater_[incr ::repeaters]"
        set repeater [insert_buffer -buffer_cell $::sram_feed_buffer -load_pins [list [get_pins [$gate getName]/CLK]] \
            -location [list [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}]] \
            -buffer_name $name -net_name "${name}_net"]
        set repeater [[ord::get_db_block] findInst [get_full_name $repeater]]
        assign_ndr -ndr clock_double -net [[net_of $repeater Y] getName]
    }
}
set repeaters 0

proc remove_delay_buffer {buffer load_iterm} {
    set input_net [net_of $buffer A]
    set output_net [net_of $buffer Y]
    $load_iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    $load_iterm connect $input_net
}

set delay_buffers 0
set feeds 0
foreach pair $sram_gates {
    lassign $pair macro gate
    set clock_pin [get_pins [$macro getName]/clk]
    lassign [location $gate] gate_x gate_y
    set drivers [driver_arrival $macro]
    set target [expr {$drivers - $sram_clock_lead}]

    set feed [odb::dbInst_create $block [$db findMaster $sram_feed_buffer] "sram_clock_feed_$feeds"]
    set feed_net [odb::dbNet_create $block "sram_clock_feed_net_$feeds"]
    $feed_net setSigType CLOCK
    assign_ndr -ndr clock_double -net [$feed_net getName]
    [$feed findITerm Y] connect $feed_net
    [$gate findITerm CLK] connect $feed_net
    $feed setPlacementStatus PLACED
    incr feeds

    set delay_guess $sram_delay_guess
    set tried {}
    set best {}
    set earliest {}
    for {set attempt 0} {$attempt < $sram_hang_attempts} {incr attempt} {
        set choice -1
        foreach reach [list $sram_hang_radius [expr {2 * $sram_hang_radius}] [expr {4 * $sram_hang_radius}]] {
            set choice_gap 1e9
            for {set index 0} {$index < [llength $taps]} {incr index} {
                if {$index in $tried || [lindex [tap_reach [lindex $taps $index] $gate_x $gate_y] 0] > $reach} {
                    continue
                }
                set gap [expr {$target - [lindex $tap_arrivals $index] - $delay_guess}]
                if {$gap >= 0 && $gap < $choice_gap} {
                    set choice $index
                    set choice_gap $gap
                }
            }
            if {$choice >= 0} {
                break
            }
        }
        if {$choice < 0} {
            break
        }
        lappend tried $choice
        hang_feed $feed $gate [lindex $taps $choice] [lindex [tap_reach [lindex $taps $choice] $gate_x $gate_y] 1]
        set error [hang_error $clock_pin $target]
        puts [format "sram clock: %s from %s (tap %.1f ps), %+.1f ps from the aim" [$macro getName] \
            [[lindex $taps $choice 0] getName] [lindex $tap_arrivals $choice] $error]
        if {$error <= $sram_clock_tolerance && ($best eq {} || $error > [lindex $best 0])} {
            set best [list $error $choice]
        }
        if {$earliest eq {} || $error < [lindex $earliest 0]} {
            set earliest [list $error $choice]
        }
        if {abs($error) <= $sram_clock_tolerance} {
            break
        }
        set delay_guess [expr {$error + $target - [lindex $tap_arrivals $choice]}]
    }
    if {$best eq {}} {
        puts "sram clock: WARNING no tap clocks [$macro getName] early enough"
        set best $earliest
    }
    lassign $best error choice
    hang_feed $feed $gate [lindex $taps $choice] [lindex [tap_reach [lindex $taps $choice] $gate_x $gate_y] 1]
    set error [hang_error $clock_pin $target]

    set buffers 0
    while {$error < -$sram_clock_tolerance} {
        set buffer [insert_buffer -buffer_cell $sram_delay_buffer -load_pins [list [get_pins [$gate getName]/CLK]] \
            -buffer_name "sram_clock_delay_$delay_buffers" -net_name "sram_clock_delay_net_$delay_buffers"]
        set buffer [$block findInst [get_full_name $buffer]]
        set later [hang_error $clock_pin $target]
        if {$later > $sram_clock_tolerance && $later > -$error} {
            remove_delay_buffer $buffer [$gate findITerm CLK]
            set error [hang_error $clock_pin $target]
            break
        }
        set error $later
        incr buffers
        incr delay_buffers
    }

    foreach iterm [[net_of $gate GCLK] getITerms] {
        if {[$iterm isInputSignal]} {
            set gate_buffer [$iterm getInst]
        }
    }
    set best_master [$gate_buffer getMaster]
    foreach name $sram_gate_buffers {
        $gate_buffer swapMaster [$db findMaster $name]
        set trial [hang_error $clock_pin $target]
        if {[lead_cost $trial] < [lead_cost $error]} {
            set error $trial
            set best_master [$gate_buffer getMaster]
        }
    }
    $gate_buffer swapMaster $best_master

    puts [format "sram clock: %s hung with %d delay buffers, %+.1f ps from the aim" [$macro getName] $buffers $error]

    # Repair leaves the branch as it was tuned, from the feed to the SRAM
    set net [net_of $macro clk]
    while {1} {
        set cell [[driver_of $net] getInst]
        set_dont_touch [$cell getName]
        if {$cell eq $feed} {
            break
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
        }
        set net [$input getNet]
    }
}

# Head input buffers
# The head input's registers take the ports through the port buffers alone,
# and their budget counts from the mean clock arrival with 0 ps outside. The
# 5% OCV on the whole insertion then leaves these paths some 40 ps of hold
# to find at FF, of which a plain buffer gives half, and hold repair added
# two or three buffers a port. They have over 300 ps of setup slack, so the
# port's own buffer becomes a delay cell.
set input_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match $input_delay_ports [$bterm getName]]} {
        continue
    }
    set registered 0
    set front [list [$bterm getNet]]
    for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    lappend next [net_of $inst Y]
                } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
                    set registered 1
                }
            }
        }
        set front $next
    }
    set port_buffer_inst [[first_load [$bterm getNet]] getInst]
    if {$registered && [string match BUF* [[$port_buffer_inst getMaster] getName]]} {
        $port_buffer_inst swapMaster [$db findMaster $input_port_buffer]
        set_dont_touch [$port_buffer_inst getName]
        incr input_buffers
    }
}
puts "clock tree: $input_buffers input port buffers are $input_port_buffer"

# clk_cfg balanced to clk_core at the crossing flops
# The cfg tree is small and comes out about 100 ps ahead of the core tree.
# Delay buffers at its root take up the gap, so that the paths between the
# two clocks see no more than the chip's own 20 ps between their edges.
proc mean_arrival {pins clock scene} {
    set times {}
    foreach pin $pins {
        set time [clock_pin_arrival $pin $clock $scene]
        if {$time ne {}} {
            lappend times $time
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set cfg_clock_pins [lindex [clock_sinks clk_cfg] 0]
set core_registers {}
foreach cell [all_registers -rise_clock [get_clocks clk_core] -cells] {
    dict set core_registers [get_full_name $cell] 1
}
set cfg_outputs [get_pins -of_objects [get_cells -of_objects $cfg_clock_pins] -filter "direction == output"]
set cfg_inputs [get_pins -of_objects [get_cells -of_objects $cfg_clock_pins] -filter "direction == input"]
set crossing {}
foreach pin [concat [get_fanout -from $cfg_outputs -endpoints_only] [get_fanin -to $cfg_inputs -startpoints_only]] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $core_registers $cell]} {
        dict set crossing $cell 1
    }
}
set core_clock_pins {}
foreach cell [dict keys $crossing] {
    lappend core_clock_pins [get_pins -of_objects [get_cells $cell] -filter "is_clock"]
}
puts "clock tree: [llength $cfg_clock_pins] clk_cfg registers cross with [llength $core_clock_pins] clk_core registers"

set cfg_root [[$block findBTerm clk_cfg] getNet]
set root_location [location [[first_load $cfg_root] getInst]]
set gap [expr {[mean_arrival $core_clock_pins clk_core slow] - [mean_arrival $cfg_clock_pins clk_cfg slow]}]
set cfg_delays {}
while {$gap > 0} {
    set buffer [insert_buffer -net [$cfg_root getName] -buffer_cell $cfg_delay_buffer -location $root_location \
        -buffer_name "cfg_clock_delay_[llength $cfg_delays]" -net_name "cfg_clock_delay_net_[llength $cfg_delays]"]
    set buffer [$block findInst [get_full_name $buffer]]
    estimate_parasitics -placement
    set later [expr {[mean_arrival $core_clock_pins clk_core slow] - [mean_arrival $cfg_clock_pins clk_cfg slow]}]
    if {abs($later) >= abs($gap)} {
        remove_delay_buffer $buffer [first_load [net_of $buffer Y]]
        break
    }
    lappend cfg_delays $buffer
    set gap $later
}
puts [format "clock tree: %d delay buffers on clk_cfg, %.1f ps from clk_core at the crossing" [llength $cfg_delays] $gap]
foreach buffer $cfg_delays {
    set_dont_touch [$buffer getName]
}

# Scan chains in clock-leaf order
# Stitched before the tree, neighbours on a chain often hang on different
# leaves, whose skew exceeds the delay of the link, and hold repair then
# buffered most links. The chains are cut again in the order of the leaves,
# and by placement within a leaf, with the clk_cfg registers last.
source [file join [file dirname [info script]] scan_chains.tcl]

# Repair at placement put buffers and inverter pairs on long links. Those
# that drive nothing but the link go with it.
proc repeater_driver {net} {
    if {[llength [$net getBTerms]] > 0} {
        return NULL
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads != 1 || $driver eq "NULL" || [string match input* [$driver getName]]
            || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        return NULL
    }
    return $driver
}
proc cut_link {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set removed {}
    while {$net ne "NULL" && [set driver [repeater_driver $net]] ne "NULL"} {
        lappend removed $driver $net
        set net [net_of $driver A]
    }
    $iterm disconnect
    foreach {driver net} $removed {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    return [expr {[llength $removed] / 2}]
}

# Each chain starts where its port, through the port buffer, reaches the
# first repeater or register
proc chain_input {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list $net $iterm]
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[$iterm getInst] findITerm Y]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    error "scan_in\[$chain\] reaches no scan input"
}
set chain_inputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [chain_input $block $chain] net iterm
    cut_link $iterm
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach load [$port_net getITerms] {
        if {[$load isInputSignal]} {
            set port_net [net_of [$load getInst] Y]
        }
    }
    lappend chain_inputs $port_net
}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
        cut_link [$inst findITerm D]
        set output [net_of $inst Q]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}
# The port buffer of each chain is found from the port. Placement repair can
# take it away, or give it loads of the logic, so that it drives more than
# the port. The port then gets a new buffer of its own, and the old net
# keeps its other loads under a name of its own.
proc scan_out_buffer {block chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set link_net [$port getNet]
    set driver [$link_net getFirstOutput]
    if {$driver ne "NULL" && [llength [$link_net getITerms]] == 1
            && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return [$driver getInst]
    }
    $link_net rename "scan_out_link_${chain}"
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block [$::db findMaster $::scan_out_buffer] "scan_out_port_buffer_${chain}"]
    [$buffer findITerm A] connect $link_net
    [$buffer findITerm Y] connect $port_net
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain lost its own output buffer in placement, a new one drives the port"
    return $buffer
}
set repeaters_removed 0
set out_buffers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set buffer [scan_out_buffer $block $chain]
    lappend out_buffers $buffer
    incr repeaters_removed [cut_link [$buffer findITerm A]]
}
set leaf_band [expr {round($scan_leaf_band_height * $dbu)}]
set flop_band [expr {round($scan_band_height * $dbu)}]
set registers [scan_registers $block]
set leaf_points {}
foreach pair $registers {
    lassign $pair inst clock
    incr repeaters_removed [cut_link [$inst findITerm SI]]
    dict lappend leaf_points [[net_of $inst CLK] getName] [scan_location $inst]
}
set leaf_keys {}
dict for {leaf points} $leaf_points {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set count [llength $points]
    dict set leaf_keys $leaf [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf_band]
}
set ordered {}
foreach pair $registers {
    lassign $pair inst clock
    lassign [scan_location $inst] x y
    set domain [expr {$clock eq "clk_core" ? 0 : 1}]
    set key "$domain [dict get $leaf_keys [[net_of $inst CLK] getName]] [serpentine_key $x $y $flop_band]"
    lappend ordered [list $key $clock $inst]
}
set ordered [lsort -index 0 $ordered]
puts "scan: [llength $ordered] registers on [dict size $leaf_keys] clock leaves, $repeaters_removed repeaters of the old links removed"

set chain_entries {}
set chain 0
foreach members [balanced_chains $ordered $scan_chains] {
    set members [keep_synchronizer_off_end $members $sync_first_stage]
    lassign [stitch_chain $block $chain $members [lindex $chain_inputs $chain]] last_net last_inst cells wire
    set buffer [lindex $out_buffers $chain]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $last_net
    lassign [scan_location $last_inst] x y
    $buffer setLocation $x $y
    lappend chain_entries [list [llength $members] $cells]
    puts [format "chain %d: %d registers, %.0f um of links, clocks %s" $chain [llength $members] $wire \
        [lsort -unique [lmap member $members {lindex $member 1}]]]
    incr chain
}
write_chain_file $flow_dir/prs_scan_chains_cts.json $chain_entries
puts "scan: [regexp -all {"lockup"} $chain_entries] lockup latches"

# Port budgets follow the tree from here on
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at SS and FF
set utilization_limit [expr {100 * $place_utilization_max}]
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $utilization_limit
set hold_options {}
if {[info commands tool_hold_options] ne ""} {
    set hold_options [tool_hold_options]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    -max_utilization $utilization_limit {*}$hold_options
remove_dead_cells
buffer_bare_ports
detailed_placement
check_placement -verbose
check_endpoints
connect_supplies

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
foreach scene {slow fast} {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
write_clock_report $flow_dir/7_cts_clocks.rpt

write_sram_clock_report $flow_dir/7_cts_sram_clocks.rpt

save_stage 7_cts
