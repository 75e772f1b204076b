# Shared set-up of the ECO 1 steps: stage files, names, timing scenes and change records

source [file dirname [info script]]/setup.tcl

set design ptx_eco1
set step $::env(ECO1_STEP)
set step_dir $::build_dir/$step
file mkdir $step_dir
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc note {message} {
    puts "$::step: $message"
}

# Names as the database holds them, with the brackets of bus bits escaped
proc db_name {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Cells of the ECO: every cell that release 1.0 lacks is named eco1_*, except the new registers,
# which keep the names of the new netlist.
proc new_registers {} {
    set names {}
    set file $::build_dir/import/new_registers.txt
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {$line ne ""} {
            lappend names [db_name $line]
        }
    }
    close $in
    return $names
}

proc is_new {inst} {
    set name [$inst getName]
    return [expr {[string match eco1_* $name] || [dict exists $::new_register_set $name]}]
}

proc read_new_registers {} {
    set ::new_register_set {}
    foreach name [new_registers] {
        dict set ::new_register_set $name 1
    }
}

# Cells that carry no logic: fill, pad-ring fill and corners, and antenna diodes
proc is_fill {inst} {
    return [regexp {^sg13g2_(fill_|decap_|Filler|Corner)} [[$inst getMaster] getName]]
}

proc is_physical {inst} {
    return [expr {[is_fill $inst] || [[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Inputs that a net feeds, antenna diodes left out
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Cell records, to find what a step moved, resized, added or removed
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            continue
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Changes between two cell records, written to changes.txt of the step and counted in the log.
# Returns the names of the cells that are new, moved or resized.
proc record_changes {before after {file changes.txt}} {
    set out [open $::step_dir/$file a]
    set counts [dict create added 0 removed 0 moved 0 resized 0]
    set changed {}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            puts $out "added [plain_name $name] [lindex $state 0]"
            dict incr counts added
            lappend changed $name
            continue
        }
        lassign [dict get $before $name] master location orient
        if {$master ne [lindex $state 0]} {
            puts $out "resized [plain_name $name] $master [lindex $state 0]"
            dict incr counts resized
            lappend changed $name
        }
        if {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} {
            puts $out "moved [plain_name $name] [lindex $state 0]"
            dict incr counts moved
            lappend changed $name
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            puts $out "removed [plain_name $name] [lindex $state 0]"
            dict incr counts removed
        }
    }
    close $out
    note "cells [join [lmap {kind count} $counts {string cat "$kind $count"}] {, }]"
    return $changed
}

# Nets of the given cells, supply nets left out
proc nets_of_cells {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}

# Nets whose wires no longer fit their pins, kept for the route step
proc record_nets {names} {
    set out [open $::step_dir/nets.txt a]
    foreach name $names {
        puts $out [plain_name $name]
    }
    close $out
}

proc read_lines {file} {
    set lines {}
    if {[file exists $file]} {
        set in [open $file]
        while {[gets $in line] >= 0} {
            if {$line ne ""} {
                lappend lines $line
            }
        }
        close $in
    }
    return $lines
}

# Timing scenes
# Every mode at both corners in one session, as the release's ECO stage times them, since a
# repair for one mode can break another.
set cell_dont_use {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1
    sg13g2_ebufn_* sg13g2_einvn_*
}
set modes {func shift capture}
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach ram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend slow_libs $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib
    lappend fast_libs $kit/sg13g2_sram/lib/${ram}_fast_1p32V_m55C.lib
}

# Fast corner views beside the slow ones of the set-up, read ahead of the database
proc read_fast_libs {} {
    foreach lib $::fast_libs {
        read_liberty $lib
    }
}

proc define_scenes {} {
    set slow_libs $::slow_libs
    set fast_libs $::fast_libs
    set sdc_dir [file dirname $::env(SDC_FILE)]
    foreach mode $::modes {
        read_sdc -mode $mode $sdc_dir/ptx_$mode.sdc
    }
    set ::scenes {}
    foreach mode $::modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
        lappend ::scenes ${mode}_slow ${mode}_fast
    }
    set_mode func
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_dont_use $::cell_dont_use
}

# Parasitics of the routed wires at each corner
# The kit's rules are nominal. Sign-off scales their capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, so the nominal SPEF is read back once for each with its unit scaled. The
# port nets end on their pads' pins by overlap, which extraction takes for opens.
proc extract_corners {} {
    extract_parasitics -ext_model_file $::rc_rules -allow_connection_faults
    set nominal $::step_dir/nominal.spef
    write_spef $nominal
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled $::step_dir/$corner.spef
        set in [open $nominal]
        set out [open $scaled w]
        while {[gets $in line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                set line "*C_UNIT $scale PF"
            }
            puts $out $line
        }
        close $in
        close $out
        foreach mode $::modes {
            read_spef -corner ${mode}_$corner $scaled
        }
        file delete $scaled
    }
    file delete $nominal
}

# Worst setup and hold slack of every scene, into the log and timing.txt of the step
proc report_scenes {label} {
    set out [open $::step_dir/timing.txt a]
    foreach scene $::scenes {
        foreach {kind delay} {setup max hold min} {
            set worst {}
            foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack] {
                set slack [get_property $path slack]
                if {$worst eq {} || $slack < $worst} {
                    set worst $slack
                }
            }
            set line [format "%-9s %-13s %-5s %8.3f" $label $scene $kind $worst]
            note $line
            puts $out $line
        }
    }
    close $out
}

# Release 1.0's cells stay where they are while new cells are legalized
proc lock_start_cells {} {
    set ::locked_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked_cells $inst
        }
    }
}

proc unlock_start_cells {} {
    foreach inst $::locked_cells {
        $inst setPlacementStatus PLACED
    }
    set ::locked_cells {}
}

# Cells and nets that the tools added in this step take the eco1_ prefix, so that every change
# of the ECO can be told by its name.
proc prefix_new_objects {cells_before nets_before} {
    set block [ord::get_db_block]
    set cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] && ![is_new $inst] && ![is_fill $inst]} {
            $inst rename eco1_$name
            incr cells
        }
    }
    set nets 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $nets_before $name] && ![string match eco1_* $name]} {
            $net rename eco1_$name
            incr nets
        }
    }
    note "$cells added cells and $nets added nets renamed to eco1_*"
}

proc net_names {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        dict set names [$net getName] 1
    }
    return $names
}

# Nets whose wires are redone: each is touched once the incremental global route has started, so
# that the router takes it as changed, and loses its wire.
proc reroute_nets {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

proc set_global_route_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
}
