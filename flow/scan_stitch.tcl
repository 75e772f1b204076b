# Scan stitching by location, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains_per_group 4
set column_width [expr {60 * $dbu}]

# Group clock gates, by the index of their generate block
set group_gate {}
foreach inst [$block getInsts] {
    if {[regexp {g_group\\?\[(\d+)\\?\]\.u_group_gate} [$inst getName] -> group]} {
        dict set group_gate [$inst getName] $group
    }
}
if {[dict size $group_gate] != 4} {
    error "scan_stitch: [dict size $group_gate] group clock gates found, 4 expected"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Group of a flop and the clock branch it hangs on
# The trace goes back through buffers, inverters and unit clock gates. At a clock mux it takes
# the test-mode input (A1), and the mux then names the branch, because a flop behind it sits on
# another tree than the group's own flops and a lockup latch is needed between the two.
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set branch group
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set source [$driver getInst]
        if {[dict exists $::group_gate [$source getName]]} {
            return [list [dict get $::group_gate [$source getName]] $branch]
        }
        set master [[$source getMaster] getName]
        if {[string match sg13g2_mux2_* $master]} {
            set branch [$source getName]
            set net [[$source findITerm A1] getNet]
        } elseif {[string match sg13g2_*gcp_* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc pad_output {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            return [net_of [$inst findITerm p2c]]
        }
    }
    error "scan_stitch: no input pad on $port"
}

# Scan flops by group
set unknown 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    set clock [clock_of $inst]
    if {$clock eq ""} {
        puts "scan_stitch: no group clock found for [$inst getName]"
        incr unknown
        continue
    }
    lassign $clock group branch
    lassign [$inst getLocation] x y
    lappend flops($group) [list $inst $x $y $branch]
}
if {$unknown > 0} {
    error "scan_stitch: $unknown scan flops without a group clock"
}

# Lockup latch between two clock branches
# The latch is open while the launching clock is low, so the capturing branch may run up to half
# a period late.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latches 0
proc lockup_latch {from_flop} {
    set name "[$from_flop getName]_lockup"
    set latch [odb::dbInst_create $::block $::latch_master $name]
    set tie [odb::dbInst_create $::block $::tie_master "${name}_tie"]
    set high [odb::dbNet_create $::block "${name}_high"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [net_of [$from_flop findITerm Q]]
    [$latch findITerm GATE_N] connect [[$from_flop findITerm CLK] getNet]
    lassign [$from_flop getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr ::latches
    return [$latch findITerm Q]
}

# Chains
# Chain i belongs to group i/4, starts at the core side of the adc_data[i] pad and ends at the
# scan input (A1) of u_scan_out_mux<i>, which until now was tied low. Each group's flops are cut
# into four bands from south to north, one band a chain, and a chain runs through its band in
# columns, west to east.
set report {}
foreach group [lsort -integer [array names flops]] {
    set members [lsort -real -index 2 $flops($group)]
    set count [llength $members]
    for {set part 0} {$part < $chains_per_group} {incr part} {
        set chain [expr {$group * $chains_per_group + $part}]
        set first [expr {$part * $count / $chains_per_group}]
        set last [expr {($part + 1) * $count / $chains_per_group - 1}]
        set band [lrange $members $first $last]

        # Order: by clock branch, then column by column, north and south in turn
        set keyed {}
        foreach flop $band {
            lassign $flop inst x y branch
            set column [expr {int($x / $column_width)}]
            set along [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $branch $column $along $inst]
        }
        set ordered [lsort -index 0 [lsort -index 1 -integer [lsort -index 2 -real $keyed]]]

        # A chain never ends on a synchronizer's first stage.
        set tail [lindex $ordered end 3]
        if {[string match *stage1* [$tail getName]] && [llength $ordered] > 1} {
            set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
        }

        set previous_q [pad_output "adc_data\[$chain\]"]
        set previous {}
        foreach entry $ordered {
            lassign $entry branch column along inst
            set scan_in [$inst findITerm SCD]
            $scan_in disconnect
            if {$previous ne "" && [lindex $previous 0] ne $branch} {
                set latch_q [lockup_latch [lindex $previous 1]]
                $scan_in connect [net_of $latch_q]
            } else {
                $scan_in connect $previous_q
            }
            set previous_q [net_of [$inst findITerm Q]]
            set previous [list $branch $inst]
        }

        # Chain end into the scan-out multiplexer, in place of its tie cell
        set mux_inst [$block findInst "u_scan_out_mux$chain.u_cell"]
        if {$mux_inst eq "NULL"} {
            error "scan_stitch: no scan-out multiplexer u_scan_out_mux$chain"
        }
        set scan_out [$mux_inst findITerm A1]
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous_q
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
        lappend report [list $chain $group [llength $ordered]]
    }
}

set lengths [lmap entry $report {lindex $entry 2}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
foreach entry $report {
    lassign $entry chain group length
    puts [format "scan_stitch: chain %2d group %d  %5d flops" $chain $group $length]
}
puts [format "scan_stitch: %d chains, %d to %d flops (%.1f%% apart), %d lockup latches" \
    [llength $report] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $latches]
