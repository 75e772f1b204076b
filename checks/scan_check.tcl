# Scan chains of a placed DEF: tracing, balance, group clocks and coverage

set check_name scan_check
source [file join [file dirname [info script]] common.tcl]

set def_file [input_file CHECK_DEF build/ptx/place/ptx_place.def]
set chain_count 16
set chains_per_group 4
set balance_limit [setting CHAIN_BALANCE_PCT 5.0]
set share_low [setting GROUP_SHARE_MIN_PCT 22.0]
set share_high [setting GROUP_SHARE_MAX_PCT 28.0]
set scan_master_pattern {^sg13g2_sdfrbpq_}
set flop_master_pattern {^sg13g2_s?df}
set group_gate_pattern [setting GROUP_GATE_PATTERN {u_clk_rst\.g_group\[(\d)\]\.u_group_gate}]

# Flops that stay off the chains: the shift phase counter and the reset synchronizers
set unscanned [setting UNSCANNED {*u_clk_rst.phase* *u_clk_rst.u_rst_*.stage*}]

# Spare flops stand unused and tied off, in no chain, until a later ECO stitches one in. Off a chain
# they are listed apart; once on a chain they count as any other flop.
set spare_flops [setting SPARE_FLOPS {}]

set block [read_design $def_file]

proc exempt {name} {
    foreach pattern $::unscanned {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Scan enable and the group clock gates
set scan_enable [pad_output_net $block scan_en]
if {$scan_enable eq "NULL"} {
    cannot_run "no input pad on port scan_en"
}
set group_gate {}
foreach inst [$block getInsts] {
    if {[regexp $group_gate_pattern [plain [$inst getName]] -> group]} {
        dict set group_gate [$inst getName] $group
    }
}
if {[dict size $group_gate] != 4 || [lsort -unique [dict values $group_gate]] ne {0 1 2 3}} {
    cannot_run "[dict size $group_gate] group clock gates match $group_gate_pattern, 4 expected (groups 0 to 3)"
}

# Net behind a chain of buffers and inverters, and whether it arrives inverted
proc source_net {net} {
    set inverted 0
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getInst] getMaster]
        if {[is_inverter $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![is_buffer $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list $net $inverted $depth]
}

# Group of a clock net
# The trace goes back through buffers, inverters and clock gates to a group gate. At a clock mux it
# follows the test-mode input (A1), which is the group clock in shift and capture.
set net_group {}
proc group_of_net {net} {
    set start $net
    if {[dict exists $::net_group $start]} {
        return [dict get $::net_group $start]
    }
    set group ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        if {[dict exists $::group_gate [$source getName]]} {
            set group [dict get $::group_gate [$source getName]]
            break
        }
        set master [[$source getMaster] getName]
        if {[string match sg13g2_mux2_* $master]} {
            set net [[$source findITerm A1] getNet]
        } elseif {[string match sg13g2_*gcp_* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    dict set ::net_group $start $group
    return $group
}

proc group_of {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return ""
    }
    return [group_of_net [$clock getNet]]
}

# Scan inputs fed by a net, through buffers and inverters: flop SCD pins, lockup latch inputs and scan-out
# multiplexer A1 pins
proc scan_sinks {net {depth 0}} {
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
            lappend sinks [list flop $inst]
        } elseif {$pin eq "A1" && [regexp {(^|\.)u_scan_out_mux(\d+)\.} [plain [$inst getName]] -> - index]} {
            lappend sinks [list out $inst $index]
        } elseif {$pin eq "D" && [string match sg13g2_dllrq_* [$master getName]]} {
            if {[llength [scan_sinks [[$inst findITerm Q] getNet] [expr {$depth + 1}]]] > 0} {
                lappend sinks [list latch $inst]
            }
        } elseif {[is_buffer $master] || [is_inverter $master]} {
            lappend sinks {*}[scan_sinks [[output_of $inst] getNet] [expr {$depth + 1}]]
        }
    }
    return $sinks
}

# Chains
set enable_depth 0
set on_chain {}
set lengths {}
set traced 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [expr {$chain / $chains_per_group}]
    set net [pad_output_net $block "adc_data\[$chain\]"]
    if {$net eq "NULL"} {
        violation "chain $chain: no input pad on adc_data\[$chain\]"
        lappend lengths 0
        continue
    }
    set length 0
    set latches 0
    set wrong_group {}
    set wrong_enable {}
    set wrong_master {}
    set last "the adc_data\[$chain\] pad"
    set complete 0
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] == 0} {
            if {$length > 0} {
                violation "chain $chain: ends after $length flops at $last without reaching u_scan_out_mux$chain"
            }
            break
        }
        if {[llength $sinks] > 1} {
            violation "chain $chain: forks after $last into [llength $sinks] scan inputs"
            break
        }
        lassign [lindex $sinks 0] kind inst index
        if {$kind eq "out"} {
            if {$index != $chain} {
                violation "chain $chain: ends at u_scan_out_mux$index"
            }
            set complete 1
            break
        }
        if {[dict exists $on_chain [$inst getName]]} {
            violation "chain $chain: loops back to [plain [$inst getName]]"
            break
        }
        dict set on_chain [$inst getName] $chain
        set last [plain [$inst getName]]
        if {$kind eq "latch"} {
            incr latches
        } else {
            incr length
            if {![regexp $scan_master_pattern [[$inst getMaster] getName]]} {
                lappend wrong_master $last
            }
            lassign [source_net [[$inst findITerm SCE] getNet]] enable inverted depth
            if {$enable ne $scan_enable || $inverted} {
                lappend wrong_enable $last
            }
            set enable_depth [expr {max($enable_depth, $depth)}]
            set flop_group [group_of $inst]
            if {$flop_group ne $group} {
                lappend wrong_group "$last (group [expr {$flop_group eq {} ? {none} : $flop_group}])"
            }
        }
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
    if {$length > 0} {
        incr traced
        say [format "chain %2d group %d: %5d flops, %2d lockup latches%s" $chain $group $length $latches \
            [expr {$complete ? "" : ", incomplete"}]]
    }
    if {[llength $wrong_group] > 0} {
        violation "chain $chain: [llength $wrong_group] flops off group $group, first [lrange $wrong_group 0 2]"
    }
    if {[llength $wrong_enable] > 0} {
        violation "chain $chain: [llength $wrong_enable] flops with SCE not on scan_en, first [lrange $wrong_enable 0 2]"
    }
    if {[llength $wrong_master] > 0} {
        violation "chain $chain: [llength $wrong_master] chain elements are not sg13g2_sdfrbpq flops, first [lrange $wrong_master 0 2]"
    }
}

say "scan_en reaches the chained flops through at most $enable_depth buffers and inverters"
if {$traced == 0} {
    violation "no chains: no adc_data scan input reaches the SCD pin of a scan flop, so the design is not stitched"
    finish
}

# Balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
say [format "%d chains traced, %d to %d flops, %.1f%% apart (limit %.1f%% of the longest)" \
    $traced $shortest $longest $spread $balance_limit]
if {$spread > $balance_limit} {
    violation [format "chain lengths %d to %d are %.1f%% apart" $shortest $longest $spread]
}

# Flops by group and coverage
set total 0
set no_group {}
set missed {}
set exempt_on_chain {}
set exempt_off_chain {}
set spare_off_chain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $flop_master_pattern $master]} {
        continue
    }
    set name [plain [$inst getName]]
    set chained [dict exists $on_chain [$inst getName]]
    if {[exempt $name]} {
        lappend [expr {$chained ? "exempt_on_chain" : "exempt_off_chain"}] $name
        continue
    }
    if {!$chained && [llength $spare_flops] && [string match $spare_flops $name]} {
        lappend spare_off_chain $name
        continue
    }
    if {!$chained} {
        lappend missed $name
    }
    if {![regexp $scan_master_pattern $master]} {
        continue
    }
    set group [group_of $inst]
    if {$group eq ""} {
        lappend no_group $name
        continue
    }
    set parts [split $name .]
    if {[lindex $parts 0] eq "u_core"} {
        set parts [lrange $parts 1 end]
    }
    set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(ptx_core)"}]
    set subunit [expr {[llength $parts] > 2 ? "$unit.[lindex $parts 1]" : $unit}]
    dict incr table [list $unit $subunit $group]
    dict set unit_groups $unit $group 1
    incr count($group)
    incr total
}
foreach {list where} {exempt_off_chain "off the chains" exempt_on_chain "on a chain"} {
    set names [set $list]
    say "exempt flops $where: [llength $names][expr {[llength $names] ? ", first [lrange $names 0 3]" : ""}]"
}
if {[llength $spare_flops]} {
    say "spare flops off the chains, excluded because a spare joins a chain only when an ECO uses it:\
        [llength $spare_off_chain] ($spare_flops)"
    if {[llength $spare_off_chain] == 0} {
        violation "no flop off the chains matches the spare pattern $spare_flops"
    }
}
if {[llength $no_group] > 0} {
    violation "[llength $no_group] scan flops have no group clock, first [lrange $no_group 0 4]"
}
if {[llength $missed] > 0} {
    violation "[llength $missed] flops are on no chain, first [lrange $missed 0 4]"
}

# Units whose flops span groups are listed by their next level.
set rows {}
foreach key [dict keys $table] {
    lassign $key unit subunit group
    set row [expr {[dict size [dict get $unit_groups $unit]] > 1 ? $subunit : $unit}]
    set previous [expr {[dict exists $rows $row $group] ? [dict get $rows $row $group] : 0}]
    dict set rows $row $group [expr {$previous + [dict get $table $key]}]
}
say [format "%-40s %7s %7s %7s %7s" unit group0 group1 group2 group3]
foreach row [lsort -dictionary [dict keys $rows]] {
    set line [format %-40s $row]
    foreach group {0 1 2 3} {
        append line [format " %7d" [expr {[dict exists $rows $row $group] ? [dict get $rows $row $group] : 0}]]
    }
    say $line
}
set line [format %-40s total]
set shares [format %-40s share]
foreach group {0 1 2 3} {
    if {![info exists count($group)]} {
        set count($group) 0
    }
    append line [format " %7d" $count($group)]
    append shares [format " %6.1f%%" [expr {100.0 * $count($group) / max($total, 1)}]]
}
say $line
say $shares
foreach group {0 1 2 3} {
    set share [expr {100.0 * $count($group) / max($total, 1)}]
    if {$share < $share_low || $share > $share_high} {
        violation [format "group %d holds %.1f%% of the scan flops, outside %.0f to %.0f%%" $group $share $share_low $share_high]
    }
}

finish
