# Stop the flow at placement on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin

source [file dirname [info script]]/setup.tcl

load_stage place

set failures {}
set sdc_dir constraints
if {[info exists ::env(CHECK_SDC_DIR)]} {
    set sdc_dir $::env(CHECK_SDC_DIR)
}

# Constraints of every mode
foreach mode {func shift capture} {
    utl::redirectStringBegin
    read_sdc [file join $sdc_dir ptx_$mode.sdc]
    set sdc_log [utl::redirectStringEnd]
    foreach line [split $sdc_log "\n"] {
        if {[regexp {not found|does nothing|matches nothing} $line]} {
            lappend failures "$mode: $line"
        }
    }

    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set setup_log [utl::redirectStringEnd]
    foreach line [split $setup_log "\n"] {
        if {[string trim $line] ne ""} {
            lappend failures "$mode: $line"
        }
    }
    puts "place_checks: constraints of $mode read"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match RM_IHPSG13_* [$master getName]]} {
        continue
    }
    incr macro_count
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
}
if {$macro_count != 14} {
    lappend failures "$macro_count SRAM macros found, 14 expected"
}

utl::redirectStringBegin
set placement_error [catch {check_placement -verbose} placement_message]
set placement_log [utl::redirectStringEnd]
if {$placement_error} {
    lappend failures "check_placement: $placement_message $placement_log"
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend failures "[expr {$unconnected - 10}] more unconnected supply pins"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -dont_require_terminals} message]} {
        lappend failures "check_power_grid $net_name: $message"
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "place_checks: FAIL $failure"
    }
    puts "place_checks: FAILED with [llength $failures] findings"
    exit 1
}
puts "place_checks: PASSED ($macro_count macros, three modes constrained, supplies connected)"
