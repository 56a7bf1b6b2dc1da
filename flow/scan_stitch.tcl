# Stage 5, scan stitching

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

source [file join [file dirname [info script]] scan_chains.tcl]

# Chains of equal length in placement order. Inside a chain the registers of
# the majority clock come first, so a chain changes clock at most once.
set band [expr {round($scan_band_height * $dbu)}]
set registers {}
foreach pair [scan_registers $block] {
    lassign $pair inst clock
    lassign [scan_location $inst] x y
    lappend registers [list [serpentine_key $x $y $band] $clock $inst]
}
set registers [lsort -index 0 $registers]
puts "scan: [llength $registers] registers in $scan_chains chains"

set chains {}
foreach members [balanced_chains $registers $scan_chains] {
    set counts {}
    foreach member $members {
        dict incr counts [lindex $member 1]
    }
    set order [lsort -stride 2 -index 1 -integer -decreasing $counts]
    set sorted {}
    foreach {clock count} $order {
        foreach member $members {
            if {[lindex $member 1] eq $clock} {
                lappend sorted $member
            }
        }
    }
    lappend chains [keep_synchronizer_off_end $sorted $sync_first_stage]
}

# Stitching
set out_buffer_master [$db findMaster $scan_out_buffer]
proc drop_driver {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads [llength [$net getBTerms]]
        set tie ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tie [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && $tie ne ""} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
}
set chain_entries {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    lassign [stitch_chain $block $chain $members $input_net] last_net last_inst cells wire

    # The RTL ties scan_out low. That driver goes, with its tie cell once it
    # drives nothing else, and the last flop is buffered onto the port.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            drop_driver [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block $out_buffer_master "scan_out_buffer_${chain}"]
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $port_net
    lassign [scan_location $last_inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    lappend chain_entries [list [llength $members] $cells]
    puts [format "chain %d: %d registers, %.0f um of links, clocks %s" $chain [llength $members] $wire \
        [lsort -unique [lmap member $members {lindex $member 1}]]]
}
write_chain_file $flow_dir/prs_scan_chains.json $chain_entries
puts "scan: [regexp -all {"lockup"} $chain_entries] lockup latches"

# scan_en tree: leaves in chain order, then levels of trunk buffers until the
# port drives few enough.
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach chain $chains {
    foreach member $chain {
        lappend loads [[lindex $member 2] findITerm SE]
    }
}
set level 0
set fanout $scan_enable_leaf_fanout
set buffer_master [$db findMaster $scan_enable_leaf_buffer]
while {[llength $loads] > $scan_enable_trunk_fanout} {
    set keyed {}
    foreach iterm $loads {
        lassign [scan_location [$iterm getInst]] x y
        lappend keyed [list [serpentine_key $x $y $band] $iterm]
    }
    set keyed [lsort -index 0 $keyed]
    set inputs {}
    for {set start 0} {$start < [llength $keyed]} {incr start $fanout} {
        set group [lrange $keyed $start [expr {$start + $fanout - 1}]]
        set name "scan_enable_${level}_[expr {$start / $fanout}]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        # A net named as an instance makes SPEF readers take its inner nodes
        # for that instance's pins.
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            set iterm [lindex $item 1]
            $iterm disconnect
            $iterm connect $net
            lassign [scan_location [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $group]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
    }
    puts "scan_en level $level: [llength $inputs] buffers"
    set loads $inputs
    incr level
    set fanout $scan_enable_trunk_fanout
    set buffer_master [$db findMaster $scan_enable_trunk_buffer]
}
foreach iterm $loads {
    $iterm connect $scan_enable
}
connect_supplies

save_stage 5_scan_stitch
