# Shared set-up of the trial metal-only change on a copy of release 1.2

source [file dirname [info script]]/eco2_setup.tcl

set design ptx_trial
set fanout_limit 8

# Spare group of the change
# The rewire step takes the group whose flop stands nearest to 150 um from the SPI registers that it
# joins, about the farthest that a register can be from its nearest group on the grid, rather than
# the nearest group. The later steps take the group whose flop is in use.
set group_distance 150.0
set trial_group {}

proc group_in_use {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^eco2_spare(\d+)_flop$} [$inst getName] - number]
            && ![string match eco2_spare*_tie* [[[$inst findITerm CLK] getNet] getName]]} {
            return [scan $number %d]
        }
    }
    error "$::step: no spare flop in use"
}

# Hold margin of the new scan hops at every corner, as the release's repair keeps it. The repair
# step's bad case raises it through TRIAL_HOLD_MARGIN.
set hop_hold_margin 0.03
if {[info exists ::env(TRIAL_HOLD_MARGIN)]} {
    set hop_hold_margin $::env(TRIAL_HOLD_MARGIN)
}

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "$::step: no cell $name in the database"
    }
    return $inst
}

proc spare {role} {
    return [find_cell [spare_name $::trial_group $role]]
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "$::step: [$inst getName] has no pin $name"
    }
    return $iterm
}

proc net_of {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} {
        error "$::step: [$inst getName]/$name is on no net"
    }
    return $net
}

proc output_net {inst} {
    return [[$inst getFirstOutput] getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]
}

# The cell above a tree of buffers, inverters and delay cells
proc tree_root {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "$::step: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return $inst
        }
        set net [net_of $inst A]
    }
    error "$::step: no root above [$net getName] within 50 buffers"
}

# Nets of such a tree that feed the given pin directly
proc tree_leaves {net pin {depth 0}} {
    set leaves {}
    if {$depth > 50} {
        return $leaves
    }
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq $pin} {
            lappend leaves $net
        } elseif {[is_repeater $inst]} {
            lappend leaves {*}[tree_leaves [output_net $inst] $pin [expr {$depth + 1}]]
        }
    }
    return [lsort -unique $leaves]
}

# Every cell with its master, place and orientation, fill included
proc layout_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# No cell may be added, removed, moved or resized, fill included.
proc check_cells_kept {before} {
    set after [layout_state]
    set changed {}
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $name
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend changed $name
        }
    }
    if {[llength $changed]} {
        error "$::step: [llength $changed] cells added, removed, moved or resized, first [lrange $changed 0 4]"
    }
    note "[dict size $after] cells, fill included, none added, removed, moved or resized"
}

proc write_lines {file lines} {
    set out [open $file w]
    foreach line $lines {
        puts $out $line
    }
    close $out
}

# As in the release, the router's stubs on the port nets, which end inside the pads' pins, go.
proc drop_port_wires {} {
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Incremental routing of the given nets on the routed layout
# An antenna violation on one of them takes a spare diode of the group, since the flow adds no cell.
proc route_nets {names} {
    set_global_route_layers
    global_route -start_incremental
    set count [reroute_nets $names]
    note "$count nets routed again"
    global_route -end_incremental -congestion_report_file $::step_dir/congestion.rpt
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $::step_dir/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $::step_dir/antenna.rpt]
    note "$antennas antenna violations after detailed routing"
    if {$antennas == 0} {
        drop_port_wires
        return
    }

    set report [open $::step_dir/antenna.rpt]
    set text [read $report]
    close $report
    set matches [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $text]
    set violating [lsort -unique [lmap {match name} $matches {set name}]]
    set diodes {}
    foreach name $violating {
        if {[lsearch -exact $names $name] < 0} {
            error "$::step: antenna violation on $name, a net that this change did not route"
        }
        set role diode[llength $diodes]
        if {$role ni {diode0 diode1}} {
            error "$::step: antenna violations on [llength $violating] nets, and the group has two diodes"
        }
        set diode [spare $role]
        [pin $diode A] connect [[ord::get_db_block] findNet $name]
        lappend diodes $name
        note "[$diode getName] on $name"
    }
    global_route -start_incremental
    reroute_nets $diodes
    global_route -end_incremental -congestion_report_file $::step_dir/congestion.rpt
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $::step_dir/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $::step_dir/antenna.rpt]
    note "$antennas antenna violations with the spare diodes"
    if {$antennas > 0} {
        error "$::step: $antennas antenna violations left with the group's diodes in use"
    }
    drop_port_wires
}
