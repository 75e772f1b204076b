# Stitched netlist of a placed DEF and its chain map, for the scan simulation

set check_name scan_netlist
source [file join [file dirname [info script]] common.tcl]

set def_file [input_file CHECK_DEF build/ptx/place/ptx_place.def]
set out_dir [setting SCAN_SIM_DIR build/ptx/scan_sim]
set chain_count 16
set chains_per_group 4
set probes_per_chain 8
set group_gate_pattern {u_clk_rst\.g_group\[(\d)\]\.u_group_gate\.u_cell$}
file mkdir $out_dir

set block [read_design $def_file]

# Scan inputs fed by a net through buffers and inverters, each with the inversion on the way
proc scan_sinks {net inverted {depth 0}} {
    set sinks {}
    if {$net eq "NULL" || $depth > 200} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend sinks [list flop $inst $inverted]
        } elseif {$pin eq "A1" && [regexp {(^|\.)u_scan_out_mux(\d+)\.} [plain [$inst getName]] -> - index]} {
            lappend sinks [list out $inst $inverted $index]
        } elseif {$pin eq "D" && [string match sg13g2_dllrq_* [$master getName]]} {
            lappend sinks [list latch $inst $inverted]
        } elseif {[is_buffer $master]} {
            lappend sinks {*}[scan_sinks [[output_of $inst] getNet] $inverted [expr {$depth + 1}]]
        } elseif {[is_inverter $master]} {
            lappend sinks {*}[scan_sinks [[output_of $inst] getNet] [expr {!$inverted}] [expr {$depth + 1}]]
        }
    }
    return $sinks
}

# Chains from the adc_data pads to the scan-out multiplexers
# Each flop entry holds its name and the inversion between the scan input pad and its SCD pin.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [pad_output_net $block "adc_data\[$chain\]"]
    if {$net eq "NULL"} {
        violation "chain $chain: no input pad on adc_data\[$chain\]"
        continue
    }
    set inverted 0
    set flops {}
    set latches 0
    set seen {}
    set complete 0
    while {1} {
        set sinks [scan_sinks $net $inverted]
        if {[llength $sinks] != 1} {
            violation "chain $chain: [llength $sinks] scan inputs after [llength $flops] flops, 1 expected"
            break
        }
        lassign [lindex $sinks 0] kind inst inverted index
        if {$kind eq "out"} {
            if {$index != $chain} {
                violation "chain $chain: ends at u_scan_out_mux$index"
            }
            set complete 1
            break
        }
        if {[dict exists $seen [$inst getName]]} {
            violation "chain $chain: loops back to [plain [$inst getName]]"
            break
        }
        dict set seen [$inst getName] 1
        if {$kind eq "latch"} {
            incr latches
        } else {
            lappend flops [list [plain [$inst getName]] $inverted]
        }
        set net [[$inst findITerm Q] getNet]
    }
    set chain_flops($chain) $flops
    set chain_inverted($chain) $inverted
    set chain_latches($chain) $latches
    if {$complete} {
        say [format "chain %2d group %d: %4d flops, %d lockup latches%s" $chain \
            [expr {$chain / $chains_per_group}] [llength $flops] $latches \
            [expr {$inverted ? ", inverted" : ""}]]
    }
}
if {$violations > 0} {
    finish
}

# Group clock gates and SRAM macros, for the testbench's probes
set group_gate {}
set srams {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp $group_gate_pattern $name -> group]} {
        dict set group_gate $group $name
    }
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend srams $name
    }
}
if {[lsort [dict keys $group_gate]] ne {0 1 2 3}} {
    cannot_run "group clock gates found for groups [lsort [dict keys $group_gate]], 0 to 3 expected"
}
if {[llength $srams] == 0} {
    cannot_run "no SRAM macros"
}
set srams [lsort -dictionary $srams]

# Chain map
set map [open $out_dir/chain_map.txt w]
puts $map "# chain position inverted flop, from scan input (position 0) to scan output"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach flop $chain_flops($chain) {
        lassign $flop name inverted
        puts $map "$chain $position $inverted $name"
        incr position
    }
}
close $map

# Testbench include
# Probes sit on the first two and last two flops of each chain and on evenly spaced ones between.
proc escaped {name} {
    return "\\$name "
}

proc sv_list {values} {
    return "'{[join $values {, }]}"
}

set lengths {}
set output_inverted {}
set probe_refs {}
set probe_chain {}
set probe_position {}
set probe_inverted {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [llength $chain_flops($chain)]
    lappend lengths $length
    lappend output_inverted $chain_inverted($chain)
    set positions [list 0 1 [expr {$length - 2}] [expr {$length - 1}]]
    for {set step 1} {$step <= $probes_per_chain} {incr step} {
        lappend positions [expr {$step * $length / ($probes_per_chain + 1)}]
    }
    foreach position [lsort -integer -unique $positions] {
        if {$position < 0 || $position >= $length} {
            continue
        }
        lassign [lindex $chain_flops($chain) $position] name inverted
        lappend probe_refs "dut.[escaped $name].Q"
        lappend probe_chain $chain
        lappend probe_position $position
        lappend probe_inverted $inverted
    }
}

set include [open $out_dir/scan_map.svh w]
puts $include "// Chains, probes and SRAM pins of [file tail $def_file]"
puts $include "localparam int CHAIN_COUNT = $chain_count;"
puts $include "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = [sv_list $lengths];"
puts $include "localparam bit CHAIN_INVERTED \[CHAIN_COUNT\] = [sv_list $output_inverted];"
puts $include ""
puts $include "localparam int PROBE_COUNT = [llength $probe_refs];"
puts $include "localparam int PROBE_CHAIN \[PROBE_COUNT\] = [sv_list $probe_chain];"
puts $include "localparam int PROBE_POSITION \[PROBE_COUNT\] = [sv_list $probe_position];"
puts $include "localparam bit PROBE_INVERTED \[PROBE_COUNT\] = [sv_list $probe_inverted];"
puts $include "wire \[PROBE_COUNT-1:0\] probe_q;"
set index 0
foreach ref $probe_refs {
    puts $include "assign probe_q\[$index\] = $ref;"
    incr index
}
puts $include ""
puts $include "wire \[3:0\] group_clock;"
foreach group {0 1 2 3} {
    puts $include "assign group_clock\[$group\] = dut.[escaped [dict get $group_gate $group]].GCLK;"
}
puts $include ""
puts $include "localparam int SRAM_COUNT = [llength $srams];"
puts $include "wire \[SRAM_COUNT-1:0\] sram_men;"
puts $include "wire \[SRAM_COUNT-1:0\] sram_bist_en;"
puts $include "string sram_name \[SRAM_COUNT\] = [sv_list [lmap name $srams {format {"%s"} $name}]];"
set index 0
foreach name $srams {
    puts $include "assign sram_men\[$index\] = dut.[escaped $name].A_MEN;"
    puts $include "assign sram_bist_en\[$index\] = dut.[escaped $name].A_BIST_EN;"
    incr index
}
close $include

# Netlist
# Instances without signal pins (pad fillers, corners, supply pads, core fill) do nothing in
# simulation, and the pad fillers and corners have no model, so they are left out.
set dropped 0
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
write_verilog $out_dir/ptx_scan.v
say "wrote $out_dir/ptx_scan.v ($dropped instances without signal pins left out), chain_map.txt and scan_map.svh"
finish
