# SRAM placement: capture column on the west edge, envelope and coefficient column on the east edge

source [file dirname [info script]]/setup.tcl

load_stage pads

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# SRAM instances by master and name
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend rams $inst
    }
}
proc ram {name} {
    set found [lsearch -all -inline -regexp [lmap inst $::rams {$inst getName}] "(^|\[./\])$name\[./\]"]
    if {[llength $found] != 1} {
        error "macros: [llength $found] SRAM instances match $name"
    }
    return [$::block findInst [lindex $found 0]]
}
if {[llength $rams] != 14} {
    error "macros: [llength $rams] SRAM instances, 14 expected"
}

set core [$block getCoreArea]
set keepout [keepout_box]
set row_height 3.78
set site_width 0.48
set west_strip 60.0

# Channels
# Each channel between two pairs carries the pins of two SRAMs. At 40 um global routing found 272
# tracks for 606 nets at a capture channel's east mouth, so the capture channels are 170 um and
# the east ones 150 um. The east column sits 250 um below the core's centre line, so that its
# channels fall beside capture SRAMs rather than beside capture channels: where the two lined up,
# their wires met in one horizontal band across the core and global routing overflowed there.
set capture_channel [expr {[info exists ::env(CAPTURE_CHANNEL)] ? $::env(CAPTURE_CHANNEL) : 170.0}]
set east_channel [expr {[info exists ::env(EAST_CHANNEL)] ? $::env(EAST_CHANNEL) : 150.0}]
set east_offset [expr {[info exists ::env(EAST_OFFSET)] ? $::env(EAST_OFFSET) : -250.0}]

# Place a back-to-back pair, pins facing the channels below and above it
# The lower SRAM keeps its pins on its south edge, the upper one is mirrored so that its pins
# face north. The SRAMs' Metal2 ends 0.025 um inside their outline, so abutting pairs broke the
# Metal2 spacing rule M2.b about 650 times a pair (run r09). A 2 um gap clears every spacing rule
# of the kit, the 1.8 um between wells at different potentials included.
set pair_gap 2.0
proc place_pair {lower upper x y} {
    set height [um [[$lower getMaster] getHeight]]
    place_macro -macro_name [$lower getName] -location [list $x $y] -orientation R0 -exact
    place_macro -macro_name [$upper getName] -location [list $x [expr {$y + $height + $::pair_gap}]] \
        -orientation MX -exact
    return [expr {2 * $height + $::pair_gap}]
}

proc snap {value step origin} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Capture column
# Pairs 0-1, 2-3, 4-5 and 6-7 stack upward from the keep-out with a channel below each pair.
# The strip west of the column holds the ADC and fault pin registers.
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set x [snap [expr {$core_x + $west_strip}] $site_width $core_x]
set y [snap [expr {[um [$keepout yMax]] + $capture_channel}] $row_height $core_y]
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
    lassign $pair lower upper
    set height [place_pair [ram u_cap_ram$lower] [ram u_cap_ram$upper] $x $y]
    set y [snap [expr {$y + $height + $capture_channel}] $row_height $core_y]
}

# Envelope and coefficient column
# Flush with the east core edge, with the coefficient pair on top, which puts it nearest the core's
# centre and so nearest the rotator, the predistorter and the engine.
set env_height [um [[[ram u_env_ram0] getMaster] getHeight]]
set coef_height [um [[[ram u_coef_ram0] getMaster] getHeight]]
set column_height [expr {4 * $env_height + 2 * $coef_height + 2 * $east_channel}]
set width [um [[[ram u_env_ram0] getMaster] getWidth]]
set x [expr {floor(([um [$core xMax]] - $width - $core_x) / $site_width) * $site_width + $core_x}]
set y [snap [expr {([um [$core yMin]] + [um [$core yMax]] - $column_height) / 2.0 + $east_offset}] $row_height $core_y]
foreach pair {{u_env_ram2 u_env_ram3} {u_env_ram0 u_env_ram1} {u_coef_ram0 u_coef_ram1}} {
    lassign $pair lower upper
    set height [place_pair [ram $lower] [ram $upper] $x $y]
    set y [snap [expr {$y + $height + $east_channel}] $row_height $core_y]
}

# Halos and rows
# No rows are kept under the SRAMs or within the halo, so no rail runs into them and no cell
# sits against their edges. The halo is also a placement blockage, so that global placement
# counts the same room as the rows offer.
set halo 4.0
foreach inst $rams {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    create_blockage -region [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
        [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

foreach inst $rams {
    set box [$inst getBBox]
    puts [format "macros: %-40s %-4s %8.2f %8.2f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

save_stage macros
