# Pad ring: signal and supply pads by the plan, corners and I/O fillers

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/pad_plan.tcl

load_stage scan_swap

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_side [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Keep-out span, from the placement blockage of the floorplan
set keepout [keepout_box]
set keepout_top [expr {[$keepout yMax] / double($dbu)}]
set keepout_right [expr {[$keepout xMax] / double($dbu)}]

# Pad instance of a port or of a supply pad name
proc pad_instance {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} {
                return [$iterm getInst]
            }
        }
        error "pads: no pad cell on port $name"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isPad] && [regexp "^[string map {[ \\[ ] \\]} $name](\[./\]|$)" [$inst getName]]} {
            return $inst
        }
    }
    error "pads: no supply pad named $name"
}

proc signal_pad {inst} {
    return [expr {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT}}]
}

# Supply pins of the pads
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $edge_spacing

# Pads of each edge
# The pads of a span are spread evenly over it. The first span of the west and south edges lies
# alongside the keep-out and takes supply pads only, so that no signal wire has to cross it.
set edge_start [expr {$edge_spacing + $pad_depth}]
set edge_end [expr {$die_side - $edge_start}]
set keepout_end(west) $keepout_top
set keepout_end(south) $keepout_right
set row_name(north) IO_NORTH
set row_name(east) IO_EAST
set row_name(south) IO_SOUTH
set row_name(west) IO_WEST

foreach edge {north east south west} {
    set spans {}
    set names $pad_plan($edge)
    set split [lsearch -exact $names keepout]
    if {$split >= 0} {
        lappend spans [list $edge_start $keepout_end($edge) [lrange $names 0 [expr {$split - 1}]]]
        lappend spans [list $keepout_end($edge) $edge_end [lrange $names [expr {$split + 1}] end]]
    } else {
        lappend spans [list $edge_start $edge_end $names]
    }
    foreach span $spans {
        lassign $span start end names
        set count [llength $names]
        set gap [expr {($end - $start - $count * $pad_width) / $count}]
        if {$gap < 0} {
            error "pads: $count pads do not fit between $start and $end um on the $edge edge"
        }
        set index 0
        foreach name $names {
            set inst [pad_instance $name]
            if {$split >= 0 && $start < $keepout_end($edge) && [signal_pad $inst]} {
                error "pads: signal pad $name alongside the keep-out"
            }
            set location [expr {floor($start + $gap / 2 + $index * ($pad_width + $gap))}]
            place_pad -row $row_name($edge) -location $location [$inst getName]
            incr index
        }
    }
}

# Corners and fillers
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
remove_io_rows
global_connect

# Design ports on the pads' bond pins
# The port shapes go on Metal5, the top signal layer, over the bond pin of the pad, which has
# the same outline on every layer from Metal2 up.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach port [$block getBTerms] {
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            set box [$iterm getBBox]
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
        }
    }
}

# Check signal pads against the keep-out span
foreach inst [$block getInsts] {
    if {![signal_pad $inst]} {
        continue
    }
    set box [$inst getBBox]
    if {([$box xMax] < [$keepout xMin] && [$box yMin] < [$keepout yMax]) \
        || ([$box yMax] < [$keepout yMin] && [$box xMin] < [$keepout xMax])} {
        error "pads: signal pad [$inst getName] lies alongside the keep-out"
    }
}

save_stage pads
