# ECO 1 scan: the new registers become scan flops and join the chain of a flop on their own clock leaf

source [file dirname [info script]]/eco1_setup.tcl

load_stage import
read_new_registers
set block [ord::get_db_block]
set db [ord::get_db]
set before [cell_state]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set fanout_limit 8
set touched {}

proc pad_output {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
    error "scan: no input pad on $port"
}

# Scan inputs that a net reaches through buffers and inverters: flop SCD pins, lockup latches that
# lead on, and scan-out multiplexer inputs. Each comes with its path, the input pins from the one on
# the net to the scan input itself.
proc scan_hops {net {depth 0}} {
    set hops {}
    if {$net eq "NULL" || $depth > 50} {
        return $hops
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend hops [list [list $iterm] $inst flop]
        } elseif {$pin eq "A1" && [string match *u_scan_out_mux* [$inst getName]]} {
            lappend hops [list [list $iterm] $inst out]
        } elseif {$pin eq "D" && [string match sg13g2_dllrq_* $master]} {
            lappend hops [list [list $iterm] $inst latch]
        } elseif {[regexp {^sg13g2_(buf_|dlygate|dlyb|inv_)} $master]} {
            foreach hop [scan_hops [[$inst getFirstOutput] getNet] [expr {$depth + 1}]] {
                lappend hops [list [concat [list $iterm] [lindex $hop 0]] [lindex $hop 1] [lindex $hop 2]]
            }
        }
    }
    return $hops
}

# The first pin of a scan path from which on the path serves scan alone: every buffer or inverter
# after it drives nothing but the next pin of the path. A buffer that also feeds logic stays on the
# flop whose output it carries.
proc scan_cut {path} {
    set last [expr {[llength $path] - 1}]
    for {set k 0} {$k < $last} {incr k} {
        set alone 1
        for {set j $k} {$j < $last} {incr j} {
            set net [[[[lindex $path $j] getInst] getFirstOutput] getNet]
            if {[llength [loads_of $net]] != 1} {
                set alone 0
                break
            }
        }
        if {$alone} {
            return [lindex $path $k]
        }
    }
    return [lindex $path $last]
}

# Chains from the adc_data pads to the scan-out multiplexers
proc trace_chains {} {
    set ::chain_of {}
    set ::chain_length {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [pad_output "adc_data\[$chain\]"]
        set length 0
        while {1} {
            set hops [scan_hops $net]
            if {[llength $hops] != 1} {
                error "scan: chain $chain has [llength $hops] scan inputs after $length flops"
            }
            lassign [lindex $hops 0] iterm inst kind
            if {$kind eq "out"} {
                break
            }
            if {$kind eq "flop"} {
                incr length
                dict set ::chain_of [$inst getName] $chain
            }
            set net [[$inst findITerm Q] getNet]
        }
        dict set ::chain_length $chain $length
    }
}

proc report_chains {label} {
    set lengths [dict values $::chain_length]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    note [format "%s: 16 chains of %d to %d flops (%.2f%% apart): %s" $label $shortest $longest \
        [expr {100.0 * ($longest - $shortest) / $longest}] $lengths]
}

trace_chains
report_chains before

# Swap and stitch
# Each new register is rebuilt under its own name as a scan flop. It joins the chain after the
# chained flop on its clock leaf whose chain is the shortest, so it needs no lockup latch and sits
# among its leaf's flops. That flop's scan output moves on to the new flop, whose scan enable comes
# from the same net when it has room.
set stitched {}
foreach name [new_registers] {
    set inst [$block findInst $name]
    set nets {}
    foreach pin {CLK D RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }

    set leaf [dict get $nets CLK]
    set neighbour {}
    foreach iterm [$leaf getITerms] {
        set sibling [$iterm getInst]
        if {$sibling eq $flop || ![dict exists $::chain_of [$sibling getName]]} {
            continue
        }
        set chain [dict get $::chain_of [$sibling getName]]
        if {$neighbour eq {} || [dict get $::chain_length $chain] < [lindex $neighbour 1]} {
            set neighbour [list $sibling [dict get $::chain_length $chain] $chain]
        }
    }
    if {$neighbour eq {}} {
        error "scan: no chained flop on the clock leaf [$leaf getName] of $name"
    }
    lassign $neighbour sibling length chain
    set sibling_q [[$sibling findITerm Q] getNet]
    set hops [scan_hops $sibling_q]
    if {[llength $hops] != 1} {
        error "scan: [$sibling getName] has [llength $hops] scan hops"
    }
    set path [lindex [lindex $hops 0] 0]
    set hop [scan_cut $path]
    set cut_net [$hop getNet]
    $hop disconnect
    $hop connect [dict get $nets Q]
    [$flop findITerm SCD] connect $sibling_q
    note "[plain_name $name] drives [[$hop getInst] getName]/[[$hop getMTerm] getName], pin [expr {[lsearch $path $hop] + 1}] of [llength $path] on the scan path"

    set enable [[$sibling findITerm SCE] getNet]
    if {[llength [loads_of $enable]] >= $fanout_limit} {
        foreach iterm [$leaf getITerms] {
            set other [[$iterm getInst] findITerm SCE]
            if {$other ne "NULL" && [$other getNet] ne "NULL" && [llength [loads_of [$other getNet]]] < $fanout_limit} {
                set enable [$other getNet]
                break
            }
        }
    }
    [$flop findITerm SCE] connect $enable
    foreach net [list $sibling_q [dict get $nets Q] $enable $cut_net] {
        dict set touched [$net getName] 1
    }
    dict incr ::chain_length $chain
    dict set ::chain_of $name $chain
    lappend stitched [list $name $chain [$sibling getName]]
    note "[plain_name $name] swapped to [$scan_master getName], chain $chain after [plain_name [$sibling getName]]"
}

trace_chains
report_chains after
foreach entry $stitched {
    lassign $entry name chain
    if {[dict get $::chain_of $name] != $chain} {
        error "scan: [plain_name $name] is not on chain $chain after stitching"
    }
}

file delete $step_dir/changes.txt $step_dir/nets.txt
record_changes $before [cell_state]
record_nets [dict keys $touched]
check_group_gates
save_stage scan
