# Area of the hold repair's buffers against the standard-cell area

set check_name hold_share
source [file join [file dirname [info script]] common.tcl]

set def_file [input_file CHECK_DEF build/ptx/place/ptx_place.def]
# One or more name patterns of the hold repair's buffers (the ECO's take the prefix eco1_)
set pattern [setting HOLD_PATTERN hold*]
set limit [setting HOLD_LIMIT_PCT 10.0]
set sram_budget [setting SRAM_HOLD_BUDGET_PCT 3.0]
set block [read_design $def_file]

# Standard cells and hold buffers
set cell_area 0.0
set hold {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [is_filler $master]} {
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    foreach one $pattern {
        if {[string match $one [plain [$inst getName]]]} {
            dict set hold [$inst getName] $inst
        }
    }
}
if {$cell_area == 0.0} {
    cannot_run "no standard cells in $def_file"
}

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Hold buffers whose chain ends on an SRAM input other than a clock
set reaches {}
proc reaches_sram {inst} {
    set name [$inst getName]
    if {[dict exists $::reaches $name]} {
        return [dict get $::reaches $name]
    }
    dict set ::reaches $name 0
    set output [output_of $inst]
    set result 0
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            set sink [$iterm getInst]
            if {![$iterm isInputSignal] || $sink eq $inst} {
                continue
            }
            if {[[$sink getMaster] isBlock] && [[$iterm getMTerm] getName] ni {A_CLK A_BIST_CLK}} {
                set result 1
            } elseif {[dict exists $::hold [$sink getName]] && [reaches_sram $sink]} {
                set result 1
            }
        }
    }
    dict set ::reaches $name $result
    return $result
}

set hold_area 0.0
set sram_area 0.0
set masters {}
dict for {name inst} $hold {
    set area [master_area [$inst getMaster]]
    set hold_area [expr {$hold_area + $area}]
    dict incr masters [[$inst getMaster] getName]
    if {[reaches_sram $inst]} {
        set sram_area [expr {$sram_area + $area}]
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]
set sram_share [expr {100.0 * $sram_area / $cell_area}]

if {!$routed} {
    say "the design is not routed, so these are the figures before the clock tree and the hold repair"
}
say [format "standard cells %.0f um2, %d hold buffers (%s) %.0f um2, %.2f%% (limit %.1f%%)" \
    $cell_area [dict size $hold] $pattern $hold_area $share $limit]
say [format "hold buffers on SRAM inputs %.0f um2, %.2f%% of the cell area (budget %.1f%%)" \
    $sram_area $sram_share $sram_budget]
dict for {master count} $masters {
    say [format "  %-24s %6d" $master $count]
}
if {$sram_share > $sram_budget} {
    say "note: the SRAM input share is over its budget"
}

if {[dict size $hold] == 0} {
    if {$routed} {
        violation "no instance matches $pattern on a routed design, so the hold repair's names are not known"
    } else {
        say "NOT JUDGED: the design is not routed and holds no hold buffers, so the hold repair has not run yet"
        exit 2
    }
}
if {$share > $limit} {
    violation [format "hold buffers are %.2f%% of the standard-cell area, limit %.1f%%" $share $limit]
}

finish
