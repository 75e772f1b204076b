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
set channel 40.0
set west_strip 60.0

# Place a back-to-back pair, pins facing the channels below and above it
# The lower SRAM keeps its pins on its south edge, the upper one is mirrored so that its pins
# face north.
proc place_pair {lower upper x y} {
    set height [um [[$lower getMaster] getHeight]]
    place_macro -macro_name [$lower getName] -location [list $x $y] -orientation R0 -exact
    place_macro -macro_name [$upper getName] -location [list $x [expr {$y + $height}]] -orientation MX -exact
    return [expr {2 * $height}]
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
set y [snap [expr {[um [$keepout yMax]] + $channel}] $row_height $core_y]
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
    lassign $pair lower upper
    set height [place_pair [ram u_cap_ram$lower] [ram u_cap_ram$upper] $x $y]
    set y [snap [expr {$y + $height + $channel}] $row_height $core_y]
}

# Envelope and coefficient column
# Flush with the east core edge and centred on the core, with the coefficient pair in the middle
# so that it lies nearest the rotator and predistorter.
set env_height [um [[[ram u_env_ram0] getMaster] getHeight]]
set coef_height [um [[[ram u_coef_ram0] getMaster] getHeight]]
set column_height [expr {4 * $env_height + 2 * $coef_height + 2 * $channel}]
set width [um [[[ram u_env_ram0] getMaster] getWidth]]
set x [expr {floor(([um [$core xMax]] - $width - $core_x) / $site_width) * $site_width + $core_x}]
set y [snap [expr {([um [$core yMin]] + [um [$core yMax]] - $column_height) / 2.0}] $row_height $core_y]
foreach pair {{u_env_ram2 u_env_ram3} {u_coef_ram0 u_coef_ram1} {u_env_ram0 u_env_ram1}} {
    lassign $pair lower upper
    set height [place_pair [ram $lower] [ram $upper] $x $y]
    set y [snap [expr {$y + $height + $channel}] $row_height $core_y]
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
