# Read-back of one hand-off view in a fresh session, with one summary line for it

source [file dirname [info script]]/setup.tcl

set views_dir $::env(VIEWS_DIR)
set view_file $::env(VIEW_FILE)
set view_path $views_dir/$view_file
set findings {}

proc finding {text} {
    lappend ::findings $text
}

# Runs a script with its messages caught, and counts each warning or error among them, and an
# error of the command itself, as a finding. Warnings that match the pattern allowed are left out.
proc caught {label script {allowed {}}} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $script} message]
    set log [utl::redirectStringEnd]
    set problems {}
    foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|Error).*$} $log] {
        if {$allowed eq "" || ![regexp $allowed $line]} {
            lappend problems $line
        }
    }
    if {$failed} {
        lappend problems [string trim $message]
    }
    foreach problem [lrange $problems 0 2] {
        finding "$label: [string trim $problem]"
    }
    if {[llength $problems] > 3} {
        finding "$label: [expr {[llength $problems] - 3}] more"
    }
    return $log
}

proc file_size {path} {
    if {![file exists $path]} {
        return "-"
    }
    set bytes [file size $path]
    if {$bytes >= 1000000} {
        return [format "%.1f MB" [expr {$bytes / 1e6}]]
    }
    return [format "%.1f kB" [expr {$bytes / 1e3}]]
}

proc conclude {details} {
    if {[llength $::findings] == 0} {
        set line [format "%-26s %9s  pass  %s" $::view_file [file_size $::view_path] $details]
        set status 0
    } else {
        set line [format "%-26s %9s  FAIL  %s" $::view_file [file_size $::view_path] \
            [join $::findings "; "]]
        set status 1
    }
    set out [open $::env(CHECK_LINE) w]
    puts $out $line
    close $out
    puts "views_check: $line"
    exit $status
}

# File present and not empty
if {![file exists $view_path]} {
    finding "missing"
    conclude ""
}
if {[file size $view_path] == 0} {
    finding "empty"
    conclude ""
}

# Ports of the final database, as "name direction use" lines
set port_file $views_dir/ptx_ports.txt
if {![file readable $port_file] || [file size $port_file] == 0} {
    finding "no port list $port_file to check against"
    conclude ""
}
set signal_ports {}
set supply_ports {}
set in [open $port_file]
foreach line [split [read $in] "\n"] {
    if {[llength $line] == 0} {
        continue
    }
    lassign $line name direction use
    if {$use eq "signal"} {
        dict set signal_ports $name $direction
    } else {
        dict set supply_ports $name $use
    }
}
close $in

# Compares two dictionaries of pins, name to direction or use
proc compare_pins {label expected found} {
    set missing {}
    set extra {}
    set wrong {}
    dict for {name value} $expected {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $value} {
            lappend wrong "$name [dict get $found $name], not $value"
        }
    }
    foreach name [dict keys $found] {
        if {![dict exists $expected $name]} {
            lappend extra $name
        }
    }
    if {[llength $missing]} {
        finding "$label: [llength $missing] ports missing ([lrange $missing 0 4])"
    }
    if {[llength $extra]} {
        finding "$label: [llength $extra] pins that the design lacks ([lrange $extra 0 4])"
    }
    if {[llength $wrong]} {
        finding "$label: [join [lrange $wrong 0 4] {, }]"
    }
}

# Links the written netlist, for the constraints and parasitics
proc link_netlist {netlist} {
    set path $::views_dir/$netlist
    if {![file exists $path] || [file size $path] == 0} {
        finding "no netlist $netlist to read against"
        conclude ""
    }
    caught $netlist {
        read_verilog $path
        link_design ptx_top
    }
}

switch -glob $view_file {
    *.lef {
        # Abstract beside the kit's LEFs, which the setup has read
        caught "read_lef" {
            read_lef $view_path
        }
        set master [[ord::get_db] findMaster ptx_top]
        if {$master eq "NULL"} {
            finding "no macro ptx_top"
            conclude ""
        }

        # Size against the die of the final DEF
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set die {}
        set in [open $::env(FINAL_DEF)]
        while {[gets $in line] >= 0} {
            if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
                continue
            }
            if {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
                set die [list [expr {($x1 - $x0) / double($def_units)}] \
                    [expr {($y1 - $y0) / double($def_units)}]]
                break
            }
        }
        close $in
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {[llength $die] != 2} {
            finding "no DIEAREA in $::env(FINAL_DEF)"
        } elseif {abs($width - [lindex $die 0]) > 0.001 || abs($height - [lindex $die 1]) > 0.001} {
            finding "macro is $width x $height um, the die [join $die { x }] um"
        }
        if {[$master getType] ne "BLOCK"} {
            finding "macro class [$master getType], not BLOCK"
        }

        # Pins, each with a shape
        set found_signals {}
        set found_supplies {}
        set shapeless {}
        foreach mterm [$master getMTerms] {
            set use [string tolower [$mterm getSigType]]
            if {$use eq "signal"} {
                dict set found_signals [$mterm getName] [string tolower [$mterm getIoType]]
            } else {
                dict set found_supplies [$mterm getName] $use
            }
            if {[llength [$mterm getMPins]] == 0} {
                lappend shapeless [$mterm getName]
            }
        }
        compare_pins "signal pins" $signal_ports $found_signals
        compare_pins "supply pins" $supply_ports $found_supplies
        if {[llength $shapeless]} {
            finding "pins without a shape: [lrange $shapeless 0 4]"
        }
        conclude [format "macro ptx_top %s %g x %g um, %d signal and %d supply pins" \
            [$master getType] $width $height [dict size $found_signals] [dict size $found_supplies]]
    }
    *.lib {
        # Timing model beside the kit's slow Liberty, which the setup has read
        set library [file rootname $view_file]
        caught "read_liberty" {
            read_liberty $view_path
        }
        set cell {}
        catch {set cell [get_lib_cells $library/ptx_top]}
        if {[llength $cell] != 1} {
            finding "no cell ptx_top in library $library"
            conclude ""
        }
        set found_signals {}
        foreach pin [get_lib_pins $library/ptx_top/*] {
            dict set found_signals [get_name $pin] [get_property $pin direction]
        }
        compare_pins "pins" $signal_ports $found_signals

        # Supply pins and timing arcs as the cell report lists them
        set report [caught "report_lib_cell" {
            report_lib_cell $library/ptx_top
        }]
        set found_supplies {}
        foreach {-> name use} [regexp -all -inline -line {^ (\S+) (power|ground)$} $report] {
            dict set found_supplies $name $use
        }
        compare_pins "supply pins" $supply_ports $found_supplies
        set arcs [regexp -all -line {^ \S+ -> \S+$} $report]
        if {$arcs == 0} {
            finding "no timing arcs"
        }
        conclude [format "library %s, cell ptx_top, %d pins, %d supply pins, %d arc sets" \
            $library [dict size $found_signals] [dict size $found_supplies] $arcs]
    }
    *.v {
        # Netlist against the kit's LEFs and Liberty. One with supply pins also has the supply
        # ports, and every supply pin of its cells is on a supply net. Its pad-ring corners and
        # fillers have no Liberty in the kit, only a Verilog model, so their warning is expected.
        set with_supplies [string match *_pg.v $view_file]
        set allowed {}
        if {$with_supplies} {
            set allowed {ORD-2011\] LEF master sg13g2_(Corner|Filler\d+) has no liberty cell}
        }
        set log [caught "link" {
            read_verilog $view_path
            link_design ptx_top
        } $allowed]
        set without_liberty [regexp -all -line {ORD-2011} $log]
        set block [ord::get_db_block]
        if {$block eq "NULL"} {
            finding "no design ptx_top"
            conclude ""
        }
        # Supply ports are written as inout, so only their names are compared
        set expected $signal_ports
        if {$with_supplies} {
            set expected [dict merge $signal_ports $supply_ports]
        }
        set found {}
        foreach port [get_ports *] {
            set name [get_name $port]
            if {$with_supplies && [dict exists $supply_ports $name]} {
                dict set found $name [dict get $supply_ports $name]
            } else {
                dict set found $name [get_property $port direction]
            }
        }
        compare_pins "ports" $expected $found
        set instances [llength [$block getInsts]]
        if {$instances == 0} {
            finding "no instances"
        }
        set supply_pins 0
        set open_supply_pins 0
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                set use [string tolower [[$iterm getMTerm] getSigType]]
                if {$use ne "power" && $use ne "ground"} {
                    continue
                }
                incr supply_pins
                set net [$iterm getNet]
                if {$net eq "NULL" || ![dict exists $supply_ports [$net getName]]} {
                    incr open_supply_pins
                }
            }
        }
        if {$with_supplies} {
            if {$open_supply_pins > 0} {
                finding "$open_supply_pins of $supply_pins supply pins on no supply net"
            }
            conclude [format "%d instances, %d ports, %d supply pins on supply nets,\
                %d pad-ring cell types without Liberty" $instances [dict size $found] \
                [expr {$supply_pins - $open_supply_pins}] $without_liberty]
        }
        conclude [format "%d instances, %d ports" $instances [dict size $found]]
    }
    *.sdc {
        # Constraints against the written netlist: every object they name must be found
        link_netlist ptx.v
        caught "read_sdc" {
            read_sdc $view_path
        }
        set clocks [llength [all_clocks]]
        if {$clocks == 0} {
            finding "no clocks"
        }
        set in [open $view_path]
        set lines [llength [split [string trim [read $in]] "\n"]]
        close $in
        conclude [format "read against ptx.v, %d clocks, %d lines, no unmatched object" $clocks $lines]
    }
    *.spef {
        # Parasitics against the written netlist: every driver with a load must be annotated
        link_netlist ptx.v
        set in [open $view_path]
        set header [read $in 2000]
        close $in
        if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $header -> unit_value unit_name]} {
            finding "no *C_UNIT in the header"
            set unit_value ?
            set unit_name ""
        }
        caught "read_spef" {
            read_spef $view_path
        }
        set report [caught "annotation" {
            report_parasitic_annotation -report_unannotated
        }]
        if {![regexp -line {^Found (\d+) unannotated drivers\.$} $report -> unannotated] ||
            ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $report -> partial]} {
            finding "annotation report not understood"
            conclude ""
        }

        # A driver whose net has no load, or that has no net, as the outputs of spare cells, has no
        # wire either, so it has nothing to annotate
        set without_load {}
        set missed {}
        foreach {-> pin_name} [regexp -all -inline -line {^ (\S+)$} $report] {
            set nets [get_nets -quiet -of_objects [get_pins $pin_name]]
            if {[llength $nets] == 0 || $nets eq "NULL"} {
                lappend without_load $pin_name
                continue
            }
            set pins [get_pins -of_objects $nets]
            set ports [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]]]
            if {[llength $pins] == 1 && [llength $ports] == 0} {
                lappend without_load $pin_name
            } else {
                lappend missed $pin_name
            }
        }
        if {[llength $missed] + [llength $without_load] != $unannotated + $partial} {
            finding "$unannotated unannotated and $partial partly annotated drivers, but\
                [expr {[llength $missed] + [llength $without_load]}] listed"
        }
        if {[llength $missed]} {
            finding "[llength $missed] drivers with loads unannotated ([lrange $missed 0 4])"
        }
        if {$partial > 0} {
            finding "$partial drivers partly annotated"
        }
        set details [format "read against ptx.v, C_UNIT %s %s, %d drivers unannotated" \
            $unit_value $unit_name [llength $missed]]
        if {[llength $without_load]} {
            append details ", [llength $without_load] without load ([join [lrange $without_load 0 4] {, }])"
        }
        conclude $details
    }
    default {
        finding "no read-back for this kind of file"
        conclude ""
    }
}
