# Endpoints covered by each timing exception of one mode, on the final netlist with the slow Liberty

set check_name exceptions
source [file join [file dirname [info script]] common.tcl]

set mode [setting CHECK_MODE func]
set netlist [input_file CHECK_NETLIST build/ptx/final/ptx_final.v]
set table_file [setting CHECK_TABLE build/ptx/exceptions/$mode.tsv]
set sdc_files [setting CHECK_SDC constraints/ptx_$mode.sdc]
foreach sdc $sdc_files {
    if {![file readable $sdc]} {
        cannot_run "CHECK_SDC: no readable file $sdc"
    }
}

read_kit_lefs
read_kit_libs slow
if {[catch {read_verilog $netlist} message] || [catch {link_design ptx_top} message]} {
    cannot_run "netlist $netlist not linked: $message"
}
say "mode $mode, netlist $netlist ([llength [get_cells *]] top-level instances)"

# Exception recorder
# Each exception command is wrapped, so that the SDC is read unchanged and every exception is
# kept with the file and line it was written on. The original command runs from a command list,
# because the timer reads the caller's text from the frame and cannot parse a literal {*}.
set root [pwd]
set exceptions {}
set exception_commands {
    set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
    set_disable_timing set_case_analysis
}

proc relative {path} {
    set path [file normalize $path]
    if {[string first "$::root/" $path] == 0} {
        return [string range $path [string length "$::root/"] end]
    }
    return $path
}

foreach command $exception_commands {
    rename $command original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set frame [info frame -1]
        if {[dict exists $frame file] && [dict exists $frame line]} {
            set place "[relative [dict get $frame file]]:[dict get $frame line]"
        } else {
            set place "[relative $::reading]:unknown"
        }
        lappend ::exceptions [dict create command COMMAND place $place \
            text [string trim [dict get $frame cmd]] arguments $args]
        set original [list original_COMMAND {*}$args]
        uplevel 1 $original
    }]
}

# Each file is sourced rather than read with read_sdc, so that every line keeps its place.
foreach sdc $sdc_files {
    set reading $sdc
    if {[catch {uplevel #0 [list source $sdc]} message]} {
        cannot_run "$sdc not read: $message"
    }
    say "read $sdc"
}
foreach command $exception_commands {
    rename $command {}
    rename original_$command $command
}
if {[llength $exceptions] == 0} {
    say "no exceptions in $sdc_files"
}

# Options of a path exception
# Only -from and -to lists, with -setup, -hold, -ignore_clock_latency and -comment, are counted.
# Anything else (-through, edges, multicycles, clock groups, disabled arcs) cannot be counted here
# and fails the check.
proc path_options {exception} {
    set options [dict create from {} to {} value {} setup 0 hold 0]
    set arguments [dict get $exception arguments]
    for {set k 0} {$k < [llength $arguments]} {incr k} {
        set word [lindex $arguments $k]
        switch -- $word {
            -from - -to {
                dict set options [string range $word 1 end] [lindex $arguments [incr k]]
            }
            -comment {
                incr k
            }
            -setup - -hold {
                dict set options [string range $word 1 end] 1
            }
            -ignore_clock_latency {
            }
            default {
                if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
                    return -code error "option $word"
                }
                if {[dict get $options value] ne ""} {
                    return -code error "second value $word"
                }
                dict set options value $word
            }
        }
    }
    return $options
}

# Endpoints of the timed paths that an exception's -from and -to select
# A hold-only false path is counted on the setup paths between the same points, because the
# hold paths it removes are no longer reported.
proc covered_ends {exception} {
    set command [dict get $exception command]
    switch -- $command {
        set_max_delay {
            set delay max
        }
        set_min_delay {
            set delay min
        }
        set_false_path {
            set options [path_options $exception]
            if {![dict get $options hold] || [dict get $options setup]} {
                return -code error "a false path on setup paths, which removes their bound"
            }
            set delay max
        }
        default {
            return -code error "only set_max_delay, set_min_delay and hold-only false paths are counted"
        }
    }
    set options [path_options $exception]
    set selection {}
    foreach side {from to} {
        if {[dict get $options $side] ne ""} {
            lappend selection -$side [dict get $options $side]
        }
    }
    if {$selection eq ""} {
        return -code error "neither -from nor -to"
    }
    set ends [dict create]
    foreach path_end [find_timing_paths {*}$selection -path_delay $delay -unconstrained \
        -group_path_count 10000000 -endpoint_path_count 1] {
        set clock [$path_end target_clk]
        dict set ends [get_full_name [$path_end pin]] [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    }
    return $ends
}

# Endpoints in the fanout of a pin held by case analysis
proc case_ends {exception} {
    set arguments [dict get $exception arguments]
    if {[llength $arguments] != 2} {
        return -code error "set_case_analysis with [llength $arguments] arguments"
    }
    set ends [dict create]
    foreach pin [get_fanout -from [lindex $arguments 1] -endpoints_only -flat -trace_arcs all] {
        dict set ends [get_full_name $pin] case
    }
    return $ends
}

# Unit of an endpoint: its instance path without the register, indices folded, and the pin
proc unit_of {name} {
    if {[string first / $name] < 0} {
        return "port"
    }
    set pin [lindex [split $name /] end]
    set instance [string range $name 0 end-[expr {[string length $pin] + 1}]]
    set path [lrange [split $instance .] 0 end-1]
    regsub -all {\[[0-9]+\]} [join $path .] {[*]} unit
    return "$unit/$pin"
}

# Logic value of another pin of an endpoint's cell, or X
proc sibling_value {name pin} {
    set sibling [get_pins -quiet "[file dirname $name]/$pin"]
    if {[llength $sibling] != 1} {
        return X
    }
    return [sta::pin_sim_logic_value $sibling]
}

# Count and describe
set table [open $table_file w]
puts $table "# mode\tplace\tcommand\tendpoints\ttext"
set index 0
foreach exception $exceptions {
    incr index
    set command [dict get $exception command]
    set place [dict get $exception place]
    set text [regsub -all {\s+} [dict get $exception text] { }]
    if {[string match *:unknown $place]} {
        violation "$place $command: its line cannot be placed"
    }
    if {$command eq "set_case_analysis"} {
        set failed [catch {case_ends $exception} ends]
    } else {
        set failed [catch {covered_ends $exception} ends]
    }
    if {$failed} {
        violation "$place $command cannot be counted: $ends"
        puts $table "$mode\t$place\t$command\t-\t$text"
        continue
    }
    set count [dict size $ends]
    puts $table "$mode\t$place\t$command\t$count\t$text"
    if {$count == 0} {
        violation "$place $command matches no endpoint in $mode: $text"
        continue
    }
    say "$place $text"
    say "    $count endpoints"

    # Units and clocks
    set units [dict create]
    set clocks [dict create]
    dict for {name clock} $ends {
        dict incr units [unit_of $name]
        dict incr clocks $clock
        puts $table "$mode\t$place\tendpoint\t$name\t$clock"
    }
    set listed [lsort -stride 2 -index 1 -integer -decreasing $units]
    foreach {unit number} [lrange $listed 0 39] {
        say [format "    %6d  %s" $number $unit]
    }
    if {[dict size $units] > 20} {
        say "    ... [expr {[dict size $units] - 20}] more units"
    }
    say "    endpoint clocks: [lsort -stride 2 -index 0 $clocks]"
    if {$count <= 4} {
        foreach name [lsort [dict keys $ends]] {
            say "    endpoint $name"
        }
    }

    # Held inputs
    # A scan data pin whose scan enable is constant 0 is never selected, and a register whose D
    # is constant cannot change when its reset is released.
    set scan_data 0
    set scan_held 0
    set resets 0
    set reset_held {}
    foreach name [dict keys $ends] {
        switch -- [lindex [split $name /] end] {
            SCD {
                incr scan_data
                if {[sibling_value $name SCE] eq "0"} {
                    incr scan_held
                }
            }
            RESET_B {
                incr resets
                set value [sibling_value $name D]
                if {$value in {0 1}} {
                    lappend reset_held "$name (D $value)"
                }
            }
        }
    }
    if {$scan_data > 0} {
        say "    scan data pins with SCE held at 0: $scan_held of $scan_data"
    }
    if {$resets > 0} {
        say "    reset pins whose register has a constant D: [llength $reset_held] of $resets"
        if {[llength $reset_held] <= 8} {
            foreach name [lsort $reset_held] {
                say "        $name"
            }
        }
    }
}
close $table

say "$mode: [llength $exceptions] exceptions, table $table_file"
finish
