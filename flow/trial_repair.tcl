# Trial timing: every mode at both corners on the extracted wires of the rerouted layout, hold of the
# new scan hops kept with the group's delay cells, and the changed nets routed again

source [file dirname [info script]]/trial_setup.tcl

read_fast_libs
load_stage route
define_scenes
set block [ord::get_db_block]
set trial_group [group_in_use]
set before [layout_state]
file delete $step_dir/timing.txt $step_dir/hops.txt

set flop [spare flop]

# Scan hops into and out of the flag flop, each from a flop's clock to the scan data pin that its
# output reaches, through the delay cells on the way
proc hop_ends {} {
    set previous [tree_root [net_of $::flop SCD]]
    set capture [pin $::flop SCD]
    set hops [list [list $previous $::flop]]
    set net [net_of $::flop Q]
    while {1} {
        set scan {}
        foreach iterm [loads_of $net] {
            set name [[$iterm getMTerm] getName]
            if {$name eq "SCD" || [string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} {
                lappend scan $iterm
            }
        }
        if {[llength $scan] != 1} {
            error "$::step: [llength $scan] scan inputs on [$net getName], 1 expected"
        }
        set inst [[lindex $scan 0] getInst]
        if {[[[lindex $scan 0] getMTerm] getName] eq "SCD"} {
            lappend hops [list $::flop $inst]
            return $hops
        }
        set net [output_net $inst]
    }
}

proc hop_name {hop} {
    return [join [lmap inst $hop {plain_name [$inst getName]}] " > "]
}

# Worst hold slack of each hop over the scenes, logged and kept in hops.txt
proc report_hops {label} {
    set out [open $::step_dir/hops.txt a]
    set worst {}
    foreach hop [hop_ends] {
        lassign $hop launch capture
        set from [get_pins [$launch getName]/CLK]
        set to [get_pins [$capture getName]/SCD]
        set hop_worst {}
        foreach scene $::scenes {
            set paths [find_timing_paths -from $from -to $to -scenes $scene -path_delay min]
            if {![llength $paths]} {
                error "$::step: no timing path for the scan hop [hop_name $hop] in $scene"
            }
            set slack [get_property [lindex $paths 0] slack]
            set line [format "%-9s %-13s hold %8.3f  %s" $label $scene $slack [hop_name $hop]]
            puts $out $line
            note $line
            if {$hop_worst eq {} || $slack < $hop_worst} {
                set hop_worst $slack
            }
        }
        lappend worst [list $hop $hop_worst]
    }
    close $out
    return $worst
}

proc report_paths {label} {
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $::step_dir/setup_$label.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $::step_dir/hold_$label.rpt
    set file $::step_dir/changed_paths_$label.rpt
    file delete $file
    set gated [get_pins [[spare nand0] getName]/Y]
    foreach scene $::scenes {
        foreach delay {max min} {
            report_checks -scenes $scene -path_delay $delay -to [get_ports spi_miso] \
                -format full_clock_expanded -fields {slew cap} -digits 3 >> $file
            foreach through [list $gated [get_pins [$::flop getName]/Q]] {
                report_checks -scenes $scene -path_delay $delay -through $through \
                    -format full_clock_expanded -fields {slew cap} -digits 3 >> $file
            }
        }
    }
}

extract_corners
report_scenes before
report_paths before
set hops [report_hops before]

# Delay cells
# The hop with the least hold slack below the margin takes a delay cell in front of its scan data
# pin, the group's two cells in turn, and the layout is routed and timed again after each.
set delays {}
foreach role {delay0 delay1} {
    set short [lsort -real -index 1 [lmap entry $hops {
        expr {[lindex $entry 1] < $hop_hold_margin ? $entry : [continue]}
    }]]
    if {![llength $short]} {
        break
    }
    lassign [lindex $short 0] hop slack
    set capture [lindex $hop 1]
    set scan_pin [pin $capture SCD]
    set net [$scan_pin getNet]
    set delay [spare $role]
    set delayed [odb::dbNet_create $block trial_hop_$role]
    set tie [net_of $delay A]
    [pin $delay A] disconnect
    [pin $delay A] connect $net
    [pin $delay X] connect $delayed
    $scan_pin disconnect
    $scan_pin connect $delayed
    lappend delays [$delay getName]
    note [format "%s in front of %s/SCD, hold slack %.3f ns" [$delay getName] [plain_name [$capture getName]] $slack]
    route_nets [list [$net getName] [$delayed getName] [$tie getName]]
    extract_corners
    set hops [report_hops "+$role"]
}
if {![llength $delays]} {
    note "no delay cell needed, every scan hop holds by $hop_hold_margin ns or more"
}
foreach entry $hops {
    lassign $entry hop slack
    if {$slack < $hop_hold_margin} {
        error [format "%s: the scan hop %s holds by %.3f ns with both delay cells in use" $step \
            [hop_name $hop] $slack]
    }
}

# Timing of every scene on the final wires of this step
report_scenes after
report_paths after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $step_dir/electrical.rpt

check_cells_kept $before
check_group_gates
save_stage repair
