# ECO 2 spare cells: a tie of the other value beside each revision tie cell, and the spare groups on
# their grid in the free sites, with every other cell locked

source [file dirname [info script]]/eco2_setup.tcl

load_stage place
read_new_registers
set block [ord::get_db_block]
set db [ord::get_db]
set before [cell_state]
set added {}
set added_names {}

proc create_cell {name master_name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "spares: $name cannot be created"
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    dict set ::added_names $name 1
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Revision tie pairs
# The other cell has no load. A later release changes the bit by moving the bit's loads onto it.
set pairs {}
foreach inst [$block getInsts] {
    if {[regexp {u_regs\.u_revision(\d)\.g_(one|zero)\.u_cell$} [$inst getName] - bit value]} {
        set other [expr {$value eq "one" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
        set box [$inst getBBox]
        set x [expr {[$box xMax] + [$box dx] / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set partner [create_cell eco2_revision${bit}_other $other $x $y]
        lappend pairs $bit $inst $partner
    }
}
if {[llength $pairs] != 24} {
    error "spares: [expr {[llength $pairs] / 3}] revision tie cells in the database, 8 expected"
}

# Grid
# Fourteen columns and rows over the core, a pitch of 151.2 um, keep every register within 150 um
# of wire of a group. A grid point on an SRAM, its halo or the keep-out, where no row runs, moves to
# the nearest row within half a pitch, or is dropped.
set core [$block getCoreArea]
set grid_count 14
set pitch [expr {[$core dx] / $grid_count}]
set margin [expr {round(20.0 * $dbu)}]
set points {}
for {set row_index 0} {$row_index < $grid_count} {incr row_index} {
    set y [expr {[$core yMin] + $pitch * $row_index + $pitch / 2}]
    for {set column 0} {$column < $grid_count} {incr column} {
        set x [expr {[$core xMin] + $pitch * $column + $pitch / 2}]
        set best {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box dx] < 2 * $margin} {
                continue
            }
            set row_x [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - $margin)}]
            set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
            if {$distance <= $pitch / 2 && ($best eq {} || $distance < [lindex $best 0])} {
                set best [list $distance $row_x $row_y]
            }
        }
        if {$best ne {}} {
            lappend points [lrange $best 1 2]
        }
    }
}
note "[llength $points] grid points at a pitch of [expr {$pitch / double($dbu)}] um"

# Groups
set groups {}
set group 0
foreach point $points {
    incr group
    lassign $point x y
    set cells {}
    set inputs {}
    set diodes {}
    foreach {role master_name pins} $spare_mix {
        set inst [create_cell [spare_name $group $role] $master_name $x $y]
        lappend cells $inst
        foreach pin $pins {
            if {$master_name eq "sg13g2_antennanp"} {
                lappend diodes [$inst findITerm $pin]
            } else {
                lappend inputs [$inst findITerm $pin]
            }
        }
    }
    set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [create_cell [spare_name $group tie$tie] sg13g2_tielo $x $y]
        lappend cells $inst
        set net [odb::dbNet_create $block [spare_name $group tie${tie}_low]]
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        if {$tie == $ties - 1} {
            foreach iterm $diodes {
                $iterm connect $net
            }
        }
    }
    lappend groups $group $x $y $cells
}
note "[expr {[llength $groups] / 4}] spare groups of [llength [lindex $groups 3]] cells"

# Legal placement of the new cells of this step alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Spread of the groups and pairs after legalization
set out [open $step_dir/spares.txt w]
set widest 0.0
foreach {group x y cells} $groups {
    set far 0.0
    foreach inst $cells {
        lassign [center $inst] cell_x cell_y
        set far [expr {max($far, (abs($cell_x - $x) + abs($cell_y - $y)) / double($dbu))}]
        puts $out [format "%d %.3f %.3f %s %s" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            [$inst getName] [[$inst getMaster] getName]]
    }
    set widest [expr {max($widest, $far)}]
}
close $out
note [format "the farthest spare cell stands %.1f um from its grid point" $widest]
foreach {bit tie partner} $pairs {
    lassign [center $tie] x y
    lassign [center $partner] other_x other_y
    set distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
    note [format "revision bit %d: %s and %s %.1f um apart" $bit [[$tie getMaster] getName] \
        [[$partner getMaster] getName] $distance]
    if {$distance > 20.0} {
        error "spares: the tie cells of revision bit $bit stand $distance um apart"
    }
}

# Only this step's cells may have moved
file delete $step_dir/changes.txt $step_dir/nets.txt
set changed [record_changes $before [cell_state]]
set moved [lmap name $changed {expr {[dict exists $added_names $name] ? [continue] : $name}}]
if {[llength $moved]} {
    error "spares: [llength $moved] earlier cells moved, first [lrange $moved 0 4]"
}
record_nets [nets_of_cells [lmap inst $added {$inst getName}]]

check_group_gates
save_stage spares
