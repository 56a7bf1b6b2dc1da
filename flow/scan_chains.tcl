# Scan chain procedures of the stitching stage and the clock tree stage

# Clock domain of a register: the clock port that its clock pin traces back
# to through buffers and clock gates.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        switch -glob [$master getName] {
            ICG* {set net [net_of [$driver getInst] CLK]}
            BUF* - CKBUF* - HB* {set net [net_of [$driver getInst] A]}
            default {return ""}
        }
    }
    return ""
}

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over horizontal bands keeps each link of a chain short
proc serpentine_key {x y band} {
    set row [expr {int($y) / $band}]
    if {$row % 2} {
        set x [expr {1000000000 - int($x)}]
    }
    return [format "%06d %012d" $row $x]
}

# Scan registers and their clock domains, as {inst clock} pairs
proc scan_registers {block} {
    set registers {}
    set unclocked {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_root [net_of $inst CLK]]
        if {$clock eq ""} {
            lappend unclocked [$inst getName]
            continue
        }
        lappend registers [list $inst $clock]
    }
    if {[llength $unclocked] > 0} {
        error "scan registers with no traceable clock: [lrange $unclocked 0 9]"
    }
    return $registers
}

# Cut an ordered list of {key clock inst} into chains of equal length
proc balanced_chains {ordered count} {
    set total [llength $ordered]
    set chains {}
    set first 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        lappend chains [lrange $ordered $first [expr {$first + $length - 1}]]
        incr first $length
    }
    return $chains
}

# A chain must not end on a synchronizer's first stage, because its scan-out
# would then carry an input still settling from the other domain. The last
# member trades places with the nearest earlier one of its clock.
proc keep_synchronizer_off_end {members pattern} {
    set last [expr {[llength $members] - 1}]
    if {![regexp $pattern [[lindex $members $last 2] getName]]} {
        return $members
    }
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $members $index]
        if {![regexp $pattern [[lindex $candidate 2] getName]] && [lindex $candidate 1] eq [lindex $members $last 1]} {
            set members [lreplace $members $index $index [lindex $members $last]]
            return [lreplace $members $last $last $candidate]
        }
    }
    error "chain of [llength $members] registers can only end on a synchronizer"
}

# Link one chain from its input net through its members, with a lockup latch
# where the clock changes. Returns the net and register at its end, its
# entries for the chain file, and the length of its links in um.
proc stitch_chain {block chain members input_net} {
    set dbu [$block getDefUnits]
    set lockup_master [[ord::get_db] findMaster $::lockup_cell]
    set previous_net $input_net
    set previous_clock ""
    set previous_inst ""
    set cells {}
    set wire 0
    foreach member $members {
        lassign $member key clock inst
        if {$previous_inst ne ""} {
            lassign [scan_location $previous_inst] x0 y0
            lassign [scan_location $inst] x1 y1
            incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [net_of $previous_inst CLK]
            set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous_net
            lassign [scan_location $previous_inst] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            lappend cells [format "{\"instance\": \"%s\", \"clock\": \"%s\", \"kind\": \"lockup\"}" \
                [string map {\\ ""} [$latch getName]] $previous_clock]
        }
        [$inst findITerm SI] connect $previous_net
        set output_net [net_of $inst QN]
        if {$output_net eq "NULL"} {
            set output_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $output_net
        }
        lappend cells [format "{\"instance\": \"%s\", \"clock\": \"%s\", \"kind\": \"flop\"}" \
            [string map {\\ ""} [$inst getName]] $clock]
        set previous_net $output_net
        set previous_clock $clock
        set previous_inst $inst
    }
    return [list $previous_net $previous_inst $cells [expr {double($wire) / $dbu}]]
}

# Chain list for the scan simulation and the floorplan check
proc write_chain_file {path chains} {
    set stream [open $path w]
    puts $stream "\{\n  \"flop_output\": \"QN\",\n  \"chains\": \["
    set count [llength $chains]
    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [lindex $chains $chain] length cells
        puts $stream [format "    {\"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d, \"cells\": \[" \
            $chain $chain $length]
        puts $stream "      [join $cells ",\n      "]"
        puts $stream [format "    \]}%s" [expr {$chain < $count - 1 ? "," : ""}]]
    }
    puts $stream "  \]\n\}"
    close $stream
}
