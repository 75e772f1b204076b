# Floorplan, utilization, pad ring, SRAM placement and routing layers of a placed or routed DEF

set check_name floorplan_check
source [file join [file dirname [info script]] common.tcl]

set def_file [input_file CHECK_DEF build/ptx/place/ptx_place.def]
set block [read_design $def_file]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Die and core
# The DEF holds no core box, so the core is the extent of the rows.
if {[llength [$block getRows]] == 0} {
    cannot_run "no rows in $def_file, so no core area"
}
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
say [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
    $die_width $die_height $core_width $core_height $core_x0 $core_y0]

set square_tolerance [setting SQUARE_TOLERANCE_UM 1.0]
if {abs($die_width - $die_height) > $square_tolerance} {
    violation [format "die is not square (%.2f x %.2f um)" $die_width $die_height]
}
if {abs($core_width - $core_height) > $square_tolerance} {
    violation [format "core is not square (%.2f x %.2f um)" $core_width $core_height]
}

# Instances by kind
set macros {}
set pads {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
        lappend pads $inst
    }
}
if {$unplaced > 0} {
    violation "$unplaced instances are not placed"
}

# Keep-out square at the south-west corner of the core
set keepout_side [expr {$core_width / 5.0}]
set keepout [list $core_x0 $core_y0 [expr {$core_x0 + $keepout_side}] [expr {$core_y0 + $keepout_side}]]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
say [format "keep-out %.2f um square at (%.2f, %.2f)" $keepout_side $keepout_x0 $keepout_y0]

proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    set slack 0.001
    return [expr {$ox0 <= $ix0 + $slack && $oy0 <= $iy0 + $slack && $ox1 >= $ix1 - $slack && $oy1 >= $iy1 - $slack}]
}

set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $keepout]} {
        lappend intruders [plain [$inst getName]]
    }
}
if {[llength $intruders] > 0} {
    violation "[llength $intruders] instances overlap the keep-out, first [lrange $intruders 0 4]"
}

set blocked 0
foreach blockage [$block getBlockages] {
    if {[covers [box_um [$blockage getBBox]] $keepout]} {
        set blocked 1
    }
}
if {!$blocked} {
    violation "no placement blockage covers the keep-out"
}

# Wiring layers
set top_signal_layer [$tech findLayer Metal5]
set top_level [$top_signal_layer getRoutingLevel]
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer $keepout_layers {
    set obstructed($layer) 0
    set keepout_shapes($layer) 0
    set keepout_nets($layer) {}
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in $keepout_layers && [covers [box_um $box] $keepout]} {
        set obstructed($layer) 1
    }
}

proc via_layers {via} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Shapes of one net in the keep-out, by layer
proc keepout_shape {net layers box} {
    if {![overlaps $box $::keepout]} {
        return
    }
    foreach layer [lsort -unique $layers] {
        if {$layer in $::keepout_layers} {
            incr ::keepout_shapes($layer)
            if {[llength $::keepout_nets($layer)] < 5 && [plain [$net getName]] ni $::keepout_nets($layer)} {
                lappend ::keepout_nets($layer) [plain [$net getName]]
            }
        }
    }
}

proc above_top {layers} {
    foreach layer $layers {
        set level [[$::tech findLayer $layer] getRoutingLevel]
        if {$level > $::top_level} {
            return $layer
        }
    }
    return ""
}

set high_nets {}
proc high_net {net layer} {
    if {[llength $::high_nets] < 5 && ![dict exists $::high_net_set [$net getName]]} {
        lappend ::high_nets "[plain [$net getName]] ($layer)"
    }
    dict set ::high_net_set [$net getName] 1
}
set high_net_set {}

# Special wiring, supply and signal
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layers [via_layers $via]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            keepout_shape $net $layers [box_um $shape]
            if {!$supply && [set layer [above_top $layers]] ne ""} {
                high_net $net $layer
            }
        }
    }
}

# Routed signal wiring
# Each path is decoded into segments, widened by half the layer width, and vias at their points.
set decoder [odb::dbWireDecoder]
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    $decoder begin $wire
    set layer ""
    set point {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set point {}
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$point ne ""} {
                lassign $point x0 y0
                set half [expr {[$layer getWidth] / 2}]
                set box [list [um [expr {min($x, $x0) - $half}]] [um [expr {min($y, $y0) - $half}]] \
                    [um [expr {max($x, $x0) + $half}]] [um [expr {max($y, $y0) + $half}]]]
                keepout_shape $net [list [$layer getName]] $box
                if {[above_top [list [$layer getName]]] ne ""} {
                    high_net $net [$layer getName]
                }
            }
            set point [list $x $y]
        } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set layers [via_layers $via]
            if {$point ne ""} {
                lassign $point x y
                keepout_shape $net $layers [list [um $x] [um $y] [um $x] [um $y]]
            }
            if {[set high [above_top $layers]] ne ""} {
                high_net $net $high
            }
            set layer [$decoder getLayer]
        } elseif {$op == $::odb::dbWireDecoder_RECT && $point ne ""} {
            # A patch's own extent cannot be read from Tcl; patches are a few tracks wide, so the
            # point they hang on stands for them.
            lassign $point x y
            set box [list [um $x] [um $y] [um $x] [um $y]]
            keepout_shape $net [list [$layer getName]] $box
            if {[above_top [list [$layer getName]]] ne ""} {
                high_net $net [$layer getName]
            }
        }
    }
}

# Port shapes
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[above_top [list $layer]] ne ""} {
                high_net [$bterm getNet] "port $layer"
            }
        }
    }
}

set routed [expr {$routed_nets > 0}]
say "signal nets routed: $routed_nets"
foreach layer $keepout_layers {
    if {$keepout_shapes($layer) > 0} {
        violation "$keepout_shapes($layer) $layer shapes in the keep-out, nets [join $keepout_nets($layer) {, }]"
    } elseif {!$obstructed($layer) && !$routed} {
        violation "no $layer obstruction covers the keep-out, and the design is not routed yet"
    }
}
set obstructed_layers [lmap layer $keepout_layers {expr {$obstructed($layer) ? $layer : [continue]}}]
say "keep-out obstructions on [expr {[llength $obstructed_layers] ? [join $obstructed_layers {, }] : {no layer}}]"
if {[dict size $high_net_set] > 0} {
    violation "[dict size $high_net_set] signal nets above [$top_signal_layer getName], first [join $high_nets {, }]"
}

# Top signal layer in the flow settings
set settings_files [glob -nocomplain {*}[setting FLOW_SETTINGS "flow/*.tcl flow/*.mk Makefile"]]
if {[llength $settings_files] == 0} {
    cannot_run "no flow settings files match [setting FLOW_SETTINGS {flow/*.tcl flow/*.mk Makefile}]"
}
set named {}
foreach file $settings_files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach pattern {
        {-signal\s+\S+-(\w+)}
        {-clock\s+\S+-(\w+)}
        {-max_routing_layer\s+(\w+)}
        {-top_routing_layer\s+(\w+)}
        {MAX_ROUTING_LAYER\s*[?:]?=\s*(\w+)}
    } {
        foreach {match layer} [regexp -all -inline -- $pattern $text] {
            lappend named [list [file tail $file] $layer]
        }
    }
}
if {[llength $named] == 0} {
    violation "no top signal layer is named in [join $settings_files {, }]"
}
foreach entry $named {
    lassign $entry file layer
    if {$layer ne [$top_signal_layer getName]} {
        violation "$file names $layer as the top signal layer, not [$top_signal_layer getName]"
    }
}
say "top signal layer named in the settings: [lsort -unique [lmap entry $named {join $entry :}]]"

# Utilization at the floorplan, after placement and after routing
# Standard cells and SRAMs over the whole core, keep-out included. The target is set on the
# synthesized netlist with each plain flop counted at the size of its scan flop, as the floorplan
# sizes the core, so the floorplan's DEF is the one judged.
proc read_stage_def {name default} {
    set path [input_file $name $default]
    set lefs [list $::kit/sg13g2_stdcell/lef/sg13g2_tech.lef $::kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
        $::kit/sg13g2_io/lef/sg13g2_io.lef]
    foreach ram $::srams {
        lappend lefs $::kit/sg13g2_sram/lef/$ram.lef
    }
    set db [odb::dbDatabase_create]
    foreach lef $lefs {
        odb::read_lef $db $lef
    }
    if {[catch {odb::read_def [$db getTech] $path} chip] || $chip eq "NULL"} {
        cannot_run "$name: DEF $path not read"
    }
    set stage_block [$chip getBlock]
    if {[llength [$stage_block getRows]] == 0} {
        cannot_run "$name: no rows in $path, so no core area"
    }
    say "read $path ([llength [$stage_block getInsts]] instances) for $name"
    return [list $path $stage_block]
}

proc utilization {label path stage_block plain_flops_at_scan_size} {
    set cell_area 0.0
    set macro_area 0.0
    set scan_area [master_area [[ord::get_db] findMaster sg13g2_sdfrbpq_1]]
    foreach inst [$stage_block getInsts] {
        set master [$inst getMaster]
        set area [master_area $master]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match CORE* [$master getType]] && ![is_filler $master]} {
            if {$plain_flops_at_scan_size && [string match sg13g2_dfrbpq_* [$master getName]]} {
                set area [expr {max($area, $scan_area)}]
            }
            set cell_area [expr {$cell_area + $area}]
        }
    }
    if {$cell_area == 0.0} {
        cannot_run "no standard cells in $path"
    }
    set core [box_um [$stage_block getCoreArea]]
    if {$core ne $::core_box} {
        violation [format "%s core of %s is (%s), CHECK_DEF's is (%s)" $label $path \
            [join [lmap value $core {format %.2f $value}] {, }] \
            [join [lmap value $::core_box {format %.2f $value}] {, }]]
    }
    lassign $core x0 y0 x1 y1
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set figure [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    say [format "%s utilization %.2f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
        $label $figure $cell_area $macro_area $core_area]
    return $figure
}

# The floorplan rounds the core side up to a whole step that is a multiple of both the site width
# and the row height (30.24 um), so its figure lies at or below the target and above what the same
# cells give on a core one step wider, about 1.5 points lower on a 2,100 um core.
lassign [read_stage_def CHECK_FLOORPLAN_DEF build/ptx/floorplan/ptx_floorplan.def] floorplan_def floorplan_block
set floorplan_figure [utilization floorplan $floorplan_def $floorplan_block 1]
set site [[lindex [$floorplan_block getRows] 0] getSite]
proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set core_step [um [expr {$site_dbu / [gcd $site_dbu $row_dbu] * $row_dbu}]]
lassign [box_um [$floorplan_block getCoreArea]] x0 y0 x1 y1
set side [expr {sqrt(($x1 - $x0) * ($y1 - $y0))}]
set target [setting UTILIZATION_TARGET 52.0]
set lowest [setting UTILIZATION_LOWEST [expr {$target * pow(($side - $core_step) / $side, 2)}]]
say [format "floorplan utilization target %.1f, at least %.2f after rounding to %.2f um steps" \
    $target $lowest $core_step]
if {$floorplan_figure > $target + 0.005 || $floorplan_figure < $lowest} {
    violation [format "floorplan utilization %.2f%% is outside %.2f to %.1f" $floorplan_figure $lowest $target]
}

# The placed and routed figures add the scan chains, buffers, clock trees, hold buffers and the
# ECO's sizing to the netlist that the target is set on, so they are reported but not judged.
if {$routed} {
    lassign [read_stage_def CHECK_PLACE_DEF build/ptx/place/ptx_place.def] place_def place_block
    utilization placed $place_def $place_block 0
    utilization routed $def_file $block 0
} else {
    utilization placed $def_file $block 0
    say "routed utilization: not routed yet"
}

# Pad sides
proc planned_side {port} {
    switch -regexp -- $port {
        {^dac_data\[\d+\]$} - {^dac_frame$} - {^blank$} {
            return east
        }
        {^adc_data\[\d+\]$} - {^adc_frame$} - {^fault$} {
            return west
        }
        {^spi_(sclk|cs_n|mosi|miso)$} - {^rst_n$} - {^trigger$} - {^pulse_active$} - {^irq$} {
            return north
        }
        {^clk_core$} - {^clk_cnv$} - {^test_mode$} - {^scan_en$} {
            return south
        }
    }
    return ""
}

# Edge nearest the centre of a pad
proc edge_of {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set distances [list \
        west [expr {$x - $::die_x0}] east [expr {$::die_x1 - $x}] \
        south [expr {$y - $::die_y0}] north [expr {$::die_y1 - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

set expected_ports {}
foreach bus {dac_data adc_data} {
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend expected_ports "$bus\[$bit\]"
    }
}
lappend expected_ports dac_frame blank adc_frame fault spi_sclk spi_cs_n spi_mosi spi_miso \
    rst_n trigger pulse_active irq clk_core clk_cnv test_mode scan_en

set supply_kind(sg13g2_IOPadVdd) vdd
set supply_kind(sg13g2_IOPadVss) vss
set supply_kind(sg13g2_IOPadIOVdd) iovdd
set supply_kind(sg13g2_IOPadIOVss) iovss
array set planned_supply {
    east {vdd 0 vss 0 iovdd 4 iovss 4}
    west {vdd 0 vss 0 iovdd 2 iovss 2}
    north {vdd 3 vss 3 iovdd 2 iovss 2}
    south {vdd 3 vss 3 iovdd 2 iovss 2}
}
array set planned_total {east 26 west 22 north 18 south 14}
foreach edge {north east south west} {
    set signal_count($edge) 0
    foreach kind {vdd vss iovdd iovss} {
        set supply_count($edge,$kind) 0
    }
}

set port_pads {}
foreach bterm [$block getBTerms] {
    # Supply ports lie on the supply pads, which are counted below by their cells
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set port [plain [$bterm getName]]
    set on_pad {}
    if {[$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} {
                lappend on_pad [$iterm getInst]
            }
        }
    }
    if {$port ni $expected_ports} {
        violation "port $port is not in the pad plan"
        continue
    }
    if {[llength $on_pad] != 1} {
        violation "port $port reaches [llength $on_pad] pads, not one"
        continue
    }
    set inst [lindex $on_pad 0]
    dict set port_pads [$inst getName] $port
    set edge [edge_of $inst]
    if {$edge ne [planned_side $port]} {
        violation "pad of $port ([plain [$inst getName]]) is on the $edge edge, planned [planned_side $port]"
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {($edge eq "west" && $y0 < $keepout_y1) || ($edge eq "south" && $x0 < $keepout_x1)} {
        violation [format "pad of %s lies alongside the keep-out on the %s edge (%.1f, %.1f)" $port $edge $x0 $y0]
    }
}
foreach port $expected_ports {
    if {[$block findBTerm $port] eq "NULL"} {
        violation "no port $port"
    }
}

foreach inst $pads {
    set master [[$inst getMaster] getName]
    if {[info exists supply_kind($master)]} {
        incr supply_count([edge_of $inst],$supply_kind($master))
        continue
    }
    incr signal_count([edge_of $inst])
    if {![dict exists $port_pads [$inst getName]]} {
        violation "signal pad [plain [$inst getName]] is on no port"
    }
}

say "edge   signal  vdd  vss  iovdd  iovss  total  planned"
foreach edge {north east south west} {
    set total $signal_count($edge)
    set line [format "%-6s %6d" $edge $signal_count($edge)]
    foreach kind {vdd vss iovdd iovss} {
        set count $supply_count($edge,$kind)
        set planned [dict get $planned_supply($edge) $kind]
        append line [format " %*d" [expr {$kind in {vdd vss} ? 4 : 6}] $count]
        incr total $count
        if {$count != $planned} {
            violation "$edge edge has $count $kind pads, planned $planned"
        }
    }
    say [format "%s %6d %8d" $line $total $planned_total($edge)]
    if {$total != $planned_total($edge)} {
        violation "$edge edge has $total pads, planned $planned_total($edge)"
    }
}
if {[llength $pads] != 80} {
    violation "[llength $pads] pads in the ring, 80 planned"
}

# SRAM placement
proc sram_index {name kind} {
    if {[regexp "(^|\\.)u_${kind}_ram(\\d+)(\\.|$)" [plain $name] -> - index]} {
        return $index
    }
    return ""
}

set cap {}
set east {}
foreach inst $macros {
    set name [$inst getName]
    if {[set index [sram_index $name cap]] ne ""} {
        dict set cap $index $inst
    } elseif {[set index [sram_index $name env]] ne ""} {
        dict set east env$index $inst
    } elseif {[set index [sram_index $name coef]] ne ""} {
        dict set east coef$index $inst
    } else {
        violation "block [plain $name] is not one of the planned SRAMs"
    }
}
if {[llength $macros] != 14 || [dict size $cap] != 8 || [dict size $east] != 6} {
    violation "[llength $macros] SRAMs ([dict size $cap] capture, [dict size $east] envelope and coefficient), 14 planned (8 and 6)"
}

foreach inst $macros {
    set box [box_um [$inst getBBox]]
    if {![covers $core_box $box]} {
        violation "SRAM [plain [$inst getName]] is not inside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [$inst getName] < [$other getName] && [overlaps $box [box_um [$other getBBox]]]} {
            violation "SRAMs [plain [$inst getName]] and [plain [$other getName]] overlap"
        }
    }
}

foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    say [format "  %-36s %-3s %9.2f %9.2f %9.2f %9.2f" [plain [$inst getName]] [$inst getOrient] $x0 $y0 $x1 $y1]
}

# Which way the signal pins of an SRAM face, from their mean position
proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set box [$iterm getBBox]
            set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    return [expr {$count == 0 ? "none" : ($sum / $count < $centre ? "south" : "north")}]
}

set strip [setting WEST_STRIP_UM 60.0]
set strip_tolerance [setting WEST_STRIP_TOLERANCE_UM 15.0]
set pair_gap [setting SRAM_PAIR_GAP_UM 2.0]
set edge_tolerance [setting EDGE_TOLERANCE_UM 5.0]
set column [lmap index [lsort -integer [dict keys $cap]] {dict get $cap $index}]
if {[llength $column] > 0} {
    set column_x [lsort -real -unique [lmap inst $column {format %.3f [lindex [box_um [$inst getBBox]] 0]}]]
    if {[llength $column_x] != 1} {
        violation "capture SRAMs are not in one column (west edges at [join $column_x {, }] um)"
    }
    set west_gap [expr {[lindex $column_x 0] - $core_x0}]
    say [format "capture column %.2f um from the west core edge, planned %.1f +- %.1f" $west_gap $strip $strip_tolerance]
    if {abs($west_gap - $strip) > $strip_tolerance} {
        violation [format "strip west of the capture column is %.2f um, planned %.1f +- %.1f" $west_gap $strip $strip_tolerance]
    }
    set column_east [tcl::mathfunc::max {*}[lmap inst $column {lindex [box_um [$inst getBBox]] 2}]]
    foreach inst [dict values $east] {
        if {[lindex [box_um [$inst getBBox]] 0] < $column_east} {
            violation "SRAM [plain [$inst getName]] lies west of the capture column's east side"
        }
    }

    # Back-to-back pairs from south to north
    set by_height [lsort -real -index 1 [lmap inst $column {list $inst [lindex [box_um [$inst getBBox]] 1]}]]
    foreach {lower upper} [lmap entry $by_height {lindex $entry 0}] {
        if {$upper eq ""} {
            violation "capture SRAM [plain [$lower getName]] has no partner"
            break
        }
        set pair "[plain [$lower getName]] and [plain [$upper getName]]"
        set gap [expr {[lindex [box_um [$upper getBBox]] 1] - [lindex [box_um [$lower getBBox]] 3]}]
        set orients [list [$lower getOrient] [$upper getOrient]]
        set sides [list [pin_side $lower] [pin_side $upper]]
        say [format "capture pair %s: %s, pins %s, gap %.2f um" $pair $orients $sides $gap]
        if {abs($gap - $pair_gap) > 0.5} {
            violation [format "capture pair %s stands %.2f um apart, planned %.1f +- 0.5" $pair $gap $pair_gap]
        }
        if {$orients ni {{R0 MX} {MY R180}}} {
            violation "capture pair $pair is not mirrored back to back ($orients)"
        }
        if {$sides ne {south north}} {
            violation "capture pair $pair has its pins facing $sides, planned south and north"
        }
    }
}

# Envelope and coefficient column on the east edge
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
# The plan asks for the coefficient pair, as a pair, to lie nearest the core centre, so each
# back-to-back pair is judged by the centre of its two SRAMs.
set pair_boxes {}
dict for {key inst} $east {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$core_x1 - $x1 > $edge_tolerance} {
        violation [format "SRAM %s is %.2f um from the east core edge" [plain [$inst getName]] [expr {$core_x1 - $x1}]]
    }
    regexp {^(coef|env)(\d+)$} $key -> kind index
    set pair "$kind[expr {$index / 2}]"
    dict lappend pair_boxes $pair [list $x0 $y0 $x1 $y1]
}
set coef_distance {}
set nearest_env 1e9
dict for {pair boxes} $pair_boxes {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set value [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {[string match coef* $pair]} {
        set coef_distance $value
    } else {
        set nearest_env [expr {min($nearest_env, $value)}]
    }
}
if {$coef_distance ne ""} {
    say [format "east column: coefficient pair %.1f um from the core centre, nearest envelope pair %.1f um" \
        $coef_distance $nearest_env]
    if {$coef_distance >= $nearest_env} {
        violation "the coefficient pair is not the nearest to the core centre in the east column"
    }
}

finish
