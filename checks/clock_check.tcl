# Clock arrival spread and insertion delay at register clock pins, one corner per run

set check_name clock_check
source [file join [file dirname [info script]] common.tcl]

set def_file [input_file CHECK_DEF build/ptx/place/ptx_place.def]
set corner [setting CHECK_CORNER slow]
set limit [setting SKEW_LIMIT_NS 0.6]
set group_clocks {clk_group0 clk_group1 clk_group2 clk_group3}
set other_clocks {clk_cnv spi_sclk}

read_kit_libs $corner
set block [read_design $def_file]
foreach sdc [setting CHECK_SDC constraints/ptx_func.sdc] {
    if {![file readable $sdc]} {
        cannot_run "no readable SDC $sdc"
    }
    if {[catch {read_sdc $sdc} message]} {
        cannot_run "SDC $sdc not read: $message"
    }
}

# Parasitics and clock mode
# Without a built tree the clocks stay ideal and wires count nothing, so the figures show only the
# pads, gates and muxes on the clock paths. They are printed but not judged.
set spef [setting CHECK_SPEF ""]
if {$spef ne ""} {
    if {![file readable $spef]} {
        cannot_run "no readable SPEF $spef"
    }
    if {[catch {read_spef $spef} message]} {
        cannot_run "SPEF $spef not read: $message"
    }
    set_propagated_clock [all_clocks]
    set basis "propagated clocks, parasitics from $spef"
    set judged 1
} elseif {[setting CHECK_PROPAGATED 0]} {
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
    set basis "propagated clocks, parasitics estimated from placement"
    set judged 1
} else {
    set basis "pre-CTS, ideal clocks without wire parasitics"
    set judged 0
}
say "corner $corner, [join [setting CHECK_SDC constraints/ptx_func.sdc]], $basis"

# Clock pins of registers and SRAMs, by clock
# In shift and capture the converter and SPI registers are muxed onto group clocks, so those SDCs
# define neither clk_cnv nor spi_sclk, and the registers count in their groups.
set optional_clocks [setting CHECK_OPTIONAL_CLOCKS ""]
foreach clock $optional_clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        set other_clocks [lsearch -all -inline -not -exact $other_clocks $clock]
    }
}
foreach clock [concat clk_core $group_clocks $other_clocks] {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        cannot_run "the SDC defines no clock $clock"
    }
    # A register behind a test clock mux is reached by its func clock and, through the mux's test
    # input, by a group clock that case analysis turns off; it counts only for the clocks that
    # really arrive at its pin.
    set pins($clock) {}
    foreach pin [all_registers -edge_triggered -clock [get_clocks $clock] -clock_pins] {
        set arriving [lmap arriving_clock [get_property $pin clocks] {get_property $arriving_clock full_name}]
        if {$clock in $arriving && [llength $arriving] == 1} {
            lappend pins($clock) $pin
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name {A_CLK A_BIST_CLK} {
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        if {[llength $pin] == 0} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            set name [get_property $clock full_name]
            if {[info exists pins($name)]} {
                lappend pins($name) $pin
            }
        }
    }
}

# Arrival of the rising clock edge at each pin, late analysis
proc arrivals {pin_list} {
    set values {}
    foreach pin $pin_list {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend values [list $arrival [get_full_name $pin]]
        }
    }
    return [lsort -real -index 0 [lsort -index 1 -unique $values]]
}

proc spread_line {name values} {
    set count [llength $values]
    set first [lindex $values 0]
    set last [lindex $values end]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + [lindex $value 0]}]
    }
    set spread [expr {[lindex $last 0] - [lindex $first 0]}]
    say [format "%-11s %6d %8.3f %8.3f %8.3f %8.3f   %s   %s" $name $count [lindex $first 0] \
        [expr {$sum / $count}] [lindex $last 0] $spread [lindex $first 1] [lindex $last 1]]
    return $spread
}

say [format "%-11s %6s %8s %8s %8s %8s   %s   %s" clock pins min mean max spread "earliest pin" "latest pin"]
set domain {}
set spreads {}
foreach clock [concat $group_clocks $other_clocks clk_core] {
    set values [arrivals $pins($clock)]
    if {[llength $values] == 0 && $clock eq "clk_core"} {
        # clk_core's own registers are only the phase counter and reset synchronizers
        continue
    }
    if {[llength $values] == 0} {
        cannot_run "no register clock pin of $clock has an arrival"
    }
    if {$clock in $group_clocks || $clock eq "clk_core"} {
        lappend domain {*}$values
    }
    if {$clock ne "clk_core"} {
        dict set spreads $clock [spread_line $clock $values]
    }
}
# Shift mode staggers the group clocks by whole pad periods on purpose, so there the core domain is
# shown but only each group is judged.
set domain_spread [spread_line "core domain" [lsort -real -index 0 [lsort -index 1 -unique $domain]]]
if {[setting CHECK_JUDGE_DOMAIN 1]} {
    dict set spreads "clk_core domain" $domain_spread
    say "the core domain holds clk_core's own registers and the four group clocks"
} else {
    say "the core domain holds the four staggered group clocks and is not judged in this mode"
}

if {!$judged} {
    say "NOT JUDGED: no clock tree yet ($basis), so the $limit ns limit applies only after clock tree synthesis"
    exit 2
}
dict for {name spread} $spreads {
    if {$spread > $limit} {
        violation [format "%s arrival spread %.3f ns at the %s corner, limit %.3f ns" $name $spread $corner $limit]
    }
}

finish
