# ECO 1 placement: new cells put beside their connections and legalized around release 1.0's cells,
# which stay locked

source [file dirname [info script]]/eco1_setup.tcl

load_stage scan
read_new_registers
set block [ord::get_db_block]
set before [cell_state]

# Fill cells
# The release's fill is kept in fill.txt and removed, so that the new cells find free sites. The
# finish step puts back every fill cell that no new cell covers.
set out [open $step_dir/fill.txt w]
set fill 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        puts $out "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
        incr fill
    }
}
close $out
remove_fillers
note "$fill fill cells removed"

# Start positions
# Each new cell starts at the mean of the cells it connects to: the drivers of its inputs and the
# loads of its outputs. Cones of new cells settle over a few rounds, starting from the cells that
# have a placed neighbour.
set new_cells {}
foreach inst [$block getInsts] {
    if {[is_new $inst] && ![$inst isPlaced]} {
        lappend new_cells $inst
    }
}
proc pin_position {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set position {}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set others [loads_of $net]
            } else {
                set others [driver_of $net]
                if {$others eq "NULL"} {
                    set others {}
                }
            }
            foreach other $others {
                set neighbour [$other getInst]
                if {[$neighbour isPlaced]} {
                    lassign [pin_position $other] x y
                } elseif {[dict exists $position [$neighbour getName]]} {
                    lassign [dict get $position [$neighbour getName]] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
set unplaced {}
foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} {
        lappend unplaced [$inst getName]
        continue
    }
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
if {[llength $unplaced]} {
    error "place: no connection to place [llength $unplaced] new cells by, first [lrange $unplaced 0 4]"
}
note "[llength $new_cells] new cells given start positions"

# Legal placement of the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Displacement from the start positions
set total 0.0
set largest 0.0
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) \
        / double($dbu)}]
    set total [expr {$total + $distance}]
    set largest [expr {max($largest, $distance)}]
}
note [format "legalization moved the new cells by %.1f um on average, %.1f um at most" \
    [expr {$total / max(1, [llength $new_cells])}] $largest]

# Only new cells may have moved
file delete $step_dir/changes.txt $step_dir/nets.txt
set changed [record_changes $before [cell_state]]
set start_moved [lmap name $changed {expr {[is_new [$block findInst $name]] ? [continue] : $name}}]
if {[llength $start_moved]} {
    error "place: [llength $start_moved] cells of release 1.0 moved, first [lrange $start_moved 0 4]"
}
record_nets [nets_of_cells [lmap inst $new_cells {$inst getName}]]

check_group_gates
save_stage place
