# Netlist and abstract of the final stage for the hand-off

source [file join [file dirname [info script]] setup.tcl]
set handoff $::env(HANDOFF_DIR)
read_db $flow_dir/$::env(VIEW_STAGE).odb
set block [ord::get_db_block]

# Masters without a signal pin: fill, taps and the like
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

set left {}
set removed {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical} {
        dict incr removed $name
    } else {
        dict incr left $name
    }
}
dict for {name count} $removed {
    puts "handoff: netlist leaves out $count $name"
}
puts "handoff: netlist keeps [tcl::mathop::+ {*}[dict values $left]] instances of [dict size $left] masters"

write_verilog -remove_cells $physical $handoff/prs.v
write_abstract_lef -bloat_occupied_layers $handoff/prs.lef

# The abstract blocks the whole bounding box on every layer. Each of those
# obstructions is cut back to the L, so that the chip can use the notch. The
# strip over the notch edge, where the rails of the row above it lie, stays
# blocked, as the floorplan's own obstructions leave it.
set dbu [$block getDefUnits]
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
        set notch [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
}
if {$notch eq {}} {
    error "no obstruction over the notch on M1"
}
lassign $notch notch_left notch_bottom notch_right notch_top
set die [$block getDieArea]
set side_x [expr {double([$die xMax]) / $dbu}]
set side_y [expr {double([$die yMax]) / $dbu}]
set stream [open $handoff/prs.lef]
set text [read $stream]
close $stream
set whole [format {RECT\s+0 0 %g %g ;} $side_x $side_y]
set l_shape [format "RECT  0 %g %g %g ;\n     RECT  0 0 %g %g ;" $notch_top $side_x $side_y $notch_left $notch_top]
set cut [regsub -all $whole $text $l_shape text]
if {$cut == 0} {
    error "no obstruction over the whole bounding box in the abstract"
}
set stream [open $handoff/prs.lef w]
puts -nonewline $stream $text
close $stream
puts "handoff: $cut obstructions of the abstract cut back to the L (notch from $notch_left, up to $notch_top um)"
