# Timing exceptions of every sign-off mode, their endpoints, and the exceptions that no mode reads

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    incr ::failures
    puts "exceptions: FAIL $message"
}

proc cannot_run {message} {
    puts "exceptions: CANNOT RUN $message"
    exit 2
}

set config [setting EXCEPTION_CONFIG signoff/ptx.toml]
set netlist [setting EXCEPTION_NETLIST build/ptx/final/ptx_final.v]
set out [setting EXCEPTION_DIR build/ptx/exceptions]
set threads [setting EXCEPTION_THREADS 3]
set run [setting EXCEPTION_RUN "openroad -no_init -no_splash -exit"]
set failures 0
file mkdir $out

# Modes and their SDC files, as the sign-off configuration lists them
if {![file readable $config]} {
    cannot_run "no readable configuration $config"
}
set handle [open $config]
set lines [split [read $handle] \n]
close $handle
set modes {}
set section ""
foreach line $lines {
    set line [string trim $line]
    if {[regexp {^\[\[?([^\]]+)\]\]?} $line -> section]} {
        if {$section eq "mode"} {
            lappend modes [dict create name "" sdc {}]
        }
        continue
    }
    if {$section ne "mode"} {
        continue
    }
    if {[regexp {^name\s*=\s*"([^"]+)"} $line -> name]} {
        lset modes end [dict replace [lindex $modes end] name $name]
    } elseif {[regexp {^sdc\s*=\s*\[(.*)\]} $line -> files]} {
        lset modes end [dict replace [lindex $modes end] sdc [regexp -all -inline {[^",\s]+} $files]]
    } elseif {[regexp {^sdc\s*=} $line]} {
        cannot_run "$config: an sdc list that is not on one line: $line"
    }
}
if {[llength $modes] == 0} {
    cannot_run "$config lists no [[mode]]"
}
foreach mode $modes {
    if {[dict get $mode name] eq "" || [llength [dict get $mode sdc]] == 0} {
        cannot_run "$config: a mode without a name or SDC files: $mode"
    }
}

# Exception commands as written
# Every command that starts a line of constraints/ or of a mode's file must be read in some mode.
set commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
    set_disable_timing set_case_analysis}
set written [dict create]
set scanned [lsort -unique [concat [glob -nocomplain constraints/*.sdc] \
    {*}[lmap mode $modes {dict get $mode sdc}]]]
foreach file $scanned {
    set handle [open $file]
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        set word [lindex [regexp -inline {^\s*([a-z_]+)} $line] 1]
        if {$word in $commands} {
            dict set written $file:$number [string trim $line]
        }
    }
    close $handle
}

# One timer session for each mode
foreach mode $modes {
    set name [dict get $mode name]
    set log $out/$name.log
    puts "exceptions: mode $name reads [dict get $mode sdc] (log $log)"
    set status [catch {
        exec env CHECK_MODE=$name CHECK_NETLIST=$netlist CHECK_SDC=[dict get $mode sdc] \
            CHECK_TABLE=$out/$name.tsv {*}$run -threads $threads checks/exception_endpoints.tcl > $log 2>@1
    }]
    set handle [open $log]
    foreach line [split [read $handle] \n] {
        if {[regexp {^exceptions: (FAIL|CANNOT RUN)} $line]} {
            puts $line
        }
    }
    close $handle
    if {$status} {
        fail "mode $name: the timer session failed (log $log)"
    }
}

# Per exception and mode
set counts [dict create]
set texts [dict create]
set union [dict create]
set all_modes [dict create]
foreach mode $modes {
    set name [dict get $mode name]
    if {![file readable $out/$name.tsv]} {
        fail "mode $name wrote no table"
        continue
    }
    set handle [open $out/$name.tsv]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign [split $line \t] row_mode place command value text
        if {$command eq "endpoint"} {
            if {![string match set_case_analysis* [dict get $texts $place]]} {
                dict set union $name $value 1
                dict set all_modes $value 1
            }
            continue
        }
        dict set counts $place $name $value
        dict set texts $place $text
    }
    close $handle
}

foreach place [lsort -dictionary [dict keys $written]] {
    if {![dict exists $counts $place]} {
        fail "$place is read in no mode: [dict get $written $place]"
    }
}

# Table
set sum [dict create]
set total 0
puts ""
puts [format "%-32s %-8s %-8s %-8s  %s" exception {*}[lmap mode $modes {dict get $mode name}] command]
foreach place [lsort -dictionary [dict keys $counts]] {
    set row {}
    foreach mode $modes {
        set name [dict get $mode name]
        set value -
        if {[dict exists $counts $place $name]} {
            set value [dict get $counts $place $name]
            if {[string is integer -strict $value] && ![string match set_case_analysis* [dict get $texts $place]]} {
                dict incr sum $name $value
                incr total $value
            }
        }
        lappend row $value
    }
    puts [format "%-32s %-8s %-8s %-8s  %s" $place {*}$row [dict get $texts $place]]
}
puts ""
foreach mode $modes {
    set name [dict get $mode name]
    set mode_sum [expr {[dict exists $sum $name] ? [dict get $sum $name] : 0}]
    set mode_union [expr {[dict exists $union $name] ? [dict size [dict get $union $name]] : 0}]
    puts "exceptions: $name: path exceptions cover $mode_sum endpoints summed over exceptions, $mode_union distinct"
}
puts "exceptions: every mode: $total summed over exceptions and modes, [dict size $all_modes] distinct endpoints"

if {$failures > 0} {
    puts "exceptions: FAILED with $failures failures"
    exit 1
}
puts "exceptions: PASSED"
