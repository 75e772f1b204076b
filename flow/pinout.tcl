# Pinout and keep-out of the final layout, written as reStructuredText for the integration notes

source [file dirname [info script]]/setup.tcl

load_stage final

set output $::env(PINOUT_RST)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

# Port of a signal pad, through the net on its bond pin
proc pad_port {inst} {
    set iterm [$inst findITerm pad]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "pinout: signal pad [$inst getName] has no net on its pad pin"
    }
    set ports [[$iterm getNet] getBTerms]
    if {[llength $ports] != 1} {
        error "pinout: signal pad [$inst getName] reaches [llength $ports] ports"
    }
    return [lindex $ports 0]
}

# Supply net of a supply pad, from its cell
proc pad_supply {master} {
    if {![regexp {IOPad(IO)?(Vdd|Vss)$} [$master getName] -> io rail]} {
        error "pinout: no supply net known for pad cell [$master getName]"
    }
    return [string toupper $io$rail]
}

# Pads by edge
# Each pad belongs to the die edge its outline lies nearest to. Corner cells and fillers are
# spacers and stay out of the table.
set ring_gap {}
set sizes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
        continue
    }
    set box [$inst getBBox]
    set distance [dict create \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    lappend ring_gap [dict get $distance $edge]
    lappend sizes "[um [$master getWidth]] [um [$master getHeight]]"
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set along [expr {$edge in {east west} ? $y : $x}]

    if {$type eq "PAD_POWER"} {
        set port [pad_supply $master]
        set direction supply
        set drive ""
    } else {
        set port_term [pad_port $inst]
        set port [$port_term getName]
        set direction [string tolower [$port_term getIoType]]
        set drive ""
        regexp {(\d+)mA$} [$master getName] -> drive
        if {$drive ne ""} {
            set drive "$drive mA"
        }
    }
    lappend pads($edge) [list $along [$inst getName] [$master getName] $port $direction $drive [um $x] [um $y]]
}

foreach edge {north east south west} {
    if {![info exists pads($edge)]} {
        error "pinout: no pads on the $edge edge"
    }
    set pads($edge) [lsort -integer -index 0 $pads($edge)]
}
if {[llength [lsort -unique $ring_gap]] != 1 || [llength [lsort -unique $sizes]] != 1} {
    error "pinout: the pads do not stand in one ring of one cell size"
}
lassign [lindex $sizes 0] pad_width pad_depth

# Keep-out and the straps that cross it
set keepout [keepout_box]
set keepout_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin] \
        && [$box xMax] == [$keepout xMax] && [$box yMax] == [$keepout yMax]} {
        lappend keepout_layers [[$box getTechLayer] getName]
    }
}
set keepout_layers [lsort -dictionary $keepout_layers]
if {[llength $keepout_layers] == 0} {
    error "pinout: no obstruction covers the keep-out"
}

set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            if {[$shape xMax] <= [$keepout xMin] || [$shape xMin] >= [$keepout xMax] \
                || [$shape yMax] <= [$keepout yMin] || [$shape yMin] >= [$keepout yMax]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set width [expr {[$shape xMax] - [$shape xMin]}]
            set length [expr {[$shape yMax] - [$shape yMin]}]
            if {$width < $length} {
                set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set run "north to south"
            } else {
                set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set run "west to east"
                set width $length
            }
            lappend straps [list $layer $centre $net $run [um $width]]
        }
    }
}
set straps [lsort -index 0 [lsort -integer -index 1 $straps]]

# Document
proc wrap {text} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > 100} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return "[join $lines \n]\n\n"
}

proc table {header rows} {
    set text ".. csv-table::\n   :header: [join $header {, }]\n\n"
    foreach cells $rows {
        append text "   [join $cells {, }]\n"
    }
    return "$text\n"
}

proc heading {title} {
    return "$title\n[string repeat - [string length $title]]\n\n"
}

set text ".. Generated by flow/pinout.tcl (make pinout) from build/ptx/final/ptx_final.odb. Do not edit.\n\n"
append text [wrap "The die is [um [expr {[$die xMax] - [$die xMin]}]] um by\
    [um [expr {[$die yMax] - [$die yMin]}]] um with its origin at the south-west corner. Every pad\
    cell is $pad_width um along its edge and $pad_depth um deep, and its outer side stands\
    [um [lindex $ring_gap 0]] um inside the die edge. The centres below are those of the pad cells\
    in die coordinates."]

set summary {}
foreach edge {north east south west} {
    set count(signal) 0
    set count(core) 0
    set count(io) 0
    foreach pad $pads($edge) {
        lassign $pad along name master port direction
        if {$direction ne "supply"} {
            incr count(signal)
        } elseif {[string match IO* $port]} {
            incr count(io)
        } else {
            incr count(core)
        }
    }
    lappend summary [list [string totitle $edge] $count(signal) $count(core) $count(io) [llength $pads($edge)]]
}
append text [table {Edge {Signal pads} {Core supply pads} {I/O supply pads} Pads} $summary]

set edge_start(north) west
set edge_start(south) west
set edge_start(east) south
set edge_start(west) south
foreach edge {east west north south} {
    append text [heading "[string totitle $edge] edge, from the $edge_start($edge) end"]
    set rows {}
    set index 0
    foreach pad $pads($edge) {
        lassign $pad along name master port direction drive x y
        lappend rows [list [incr index] "``$name``" $master "``$port``" $direction $drive $x $y]
    }
    append text [table {Order Instance Cell Port Direction Drive {x (um)} {y (um)}} $rows]
}

# Straps across the keep-out, one row per layer and net
# The comment line lets a document include the pads and the keep-out in different places.
append text ".. Keep-out\n\n"
append text [heading "Keep-out as built"]
append text [wrap "The keep-out spans ([um [$keepout xMin]], [um [$keepout yMin]]) to\
    ([um [$keepout xMax]], [um [$keepout yMax]]) in die coordinates, a square of\
    [um [expr {[$keepout xMax] - [$keepout xMin]}]] um. Placement is blocked in it, and\
    [join [lrange $keepout_layers 0 end-1] {, }] and [lindex $keepout_layers end] are obstructed over its\
    whole area. [expr {[llength $straps] ? "These supply straps cross it:" : "No supply strap crosses it."}]"]
set rows {}
foreach layer [lsort -unique [lmap strap $straps {lindex $strap 0}]] {
    foreach net {VDD VSS} {
        set centres {}
        set widths {}
        set runs {}
        foreach strap $straps {
            lassign $strap strap_layer centre strap_net run width
            if {$strap_layer eq $layer && $strap_net eq $net} {
                lappend centres [um $centre]
                lappend widths $width
                lappend runs $run
            }
        }
        if {[llength $centres] == 0} {
            continue
        }
        lappend rows [list $layer $net [lindex $runs 0] [llength $centres] [join [lsort -unique $widths] " and "] \
            "\"[join $centres {, }]\""]
    }
}
if {[llength $rows]} {
    append text [table {Layer Net Direction Straps {Width (um)} {Centres (um)}} $rows]
}

set temporary $output.new
set file [open $temporary w]
puts -nonewline $file [string trimright $text]\n
close $file
file rename -force $temporary $output
puts "pinout: wrote $output, [llength $straps] straps across the keep-out"
