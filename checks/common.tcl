# Kit views, inputs and verdicts shared by the layout checks

if {![info exists ::env(PDK_ROOT)] || ![file isdirectory $::env(PDK_ROOT)/ihp-sg13g2]} {
    puts "$check_name: CANNOT RUN PDK_ROOT does not hold ihp-sg13g2"
    exit 2
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set violations 0

foreach id {127 128 129 130 131 132 133 134 227} {
    suppress_message ODB $id
}

proc say {message} {
    puts "$::check_name: $message"
}

proc violation {message} {
    incr ::violations
    puts "$::check_name: FAIL $message"
}

# A check that cannot run ends here with its reason.
proc cannot_run {message} {
    puts "$::check_name: CANNOT RUN $message"
    exit 2
}

proc finish {} {
    if {$::violations > 0} {
        puts "$::check_name: FAILED with $::violations violations"
        exit 1
    }
    puts "$::check_name: PASSED"
    exit 0
}

# Setting from the environment, with a default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc input_file {name default} {
    set path [setting $name $default]
    if {![file readable $path]} {
        cannot_run "$name: no readable file $path"
    }
    return $path
}

proc read_kit_lefs {} {
    read_lef $::kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $::kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $::kit/sg13g2_io/lef/sg13g2_io.lef
    foreach ram $::srams {
        read_lef $::kit/sg13g2_sram/lef/$ram.lef
    }
}

# Liberty views of one corner
proc read_kit_libs {corner} {
    switch $corner {
        slow {
            set cells slow_1p08V_125C
            set pads slow_1p08V_3p0V_125C
            set rams slow_1p08V_125C
        }
        fast {
            set cells fast_1p32V_m40C
            set pads fast_1p32V_3p6V_m40C
            set rams fast_1p32V_m55C
        }
        default {
            cannot_run "unknown corner $corner (slow or fast)"
        }
    }
    read_liberty $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    read_liberty $::kit/sg13g2_io/lib/sg13g2_io_$pads.lib
    foreach ram $::srams {
        read_liberty $::kit/sg13g2_sram/lib/${ram}_$rams.lib
    }
}

proc read_design {def_file} {
    read_kit_lefs
    if {[catch {read_def $def_file} message]} {
        cannot_run "DEF $def_file not read: $message"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        cannot_run "DEF $def_file holds no instances"
    }
    say "read $def_file ([llength [$block getInsts]] instances)"
    return $block
}

# Instance and net names as written in the netlist, without the DEF escapes
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc um {dbu_value} {
    return [expr {$dbu_value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Fill, decap and spacer cells count as neither logic nor buffers.
proc is_filler {master} {
    return [expr {[$master getType] eq "CORE_SPACER" \
        || [regexp {^sg13g2_(fill|decap)_} [$master getName]]}]
}

# Buffers and delay cells, which pass data unchanged
proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]]
}

proc is_inverter {master} {
    return [regexp {^sg13g2_inv_} [$master getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Core side of an input pad, found by the port on its pad pin
proc pad_output_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return NULL
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            set p2c [$inst findITerm p2c]
            if {$p2c ne "NULL"} {
                return [$p2c getNet]
            }
        }
    }
    return NULL
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
