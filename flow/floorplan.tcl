# Die, core, rows, tracks and the south-west keep-out

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/pad_plan.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cell and macro area of the netlist
# Each plain flop counts at the size of the scan flop that replaces it right after the floorplan.
proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
set scan_area [master_area [[ord::get_db] findMaster sg13g2_sdfrbpq_1]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_dfrbpq_* [$master getName]]} {
        set cell_area [expr {$cell_area + max($area, $scan_area)}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Square core at 52% utilization
# The side is a whole number of 30.24 um steps, which is both a multiple of the site width
# (0.48 um) and of the row height (3.78 um).
set utilization 0.52
set core_step 30.24
set core_side [expr {ceil(sqrt(($cell_area + $macro_area) / $utilization) / $core_step) * $core_step}]

# Die from the pad ring
# The longest edge sets the die: its pads, two corners, and the spacing kept at each end for the
# bond pads and the seal ring. The core ring needs at least 60 um between core and pads.
set most_pads 0
foreach edge {north east south west} {
    set count [llength [lsearch -all -inline -not -exact $pad_plan($edge) keepout]]
    set most_pads [expr {max($most_pads, $count)}]
}
set ring_depth [expr {$edge_spacing + $pad_depth}]
set die_from_pads [expr {$most_pads * $pad_width + 2 * $ring_depth}]
set die_from_core [expr {$core_side + 2 * ($ring_depth + 60.0)}]
set die_side [expr {ceil(max($die_from_pads, $die_from_core) / 10.0) * 10.0}]

# Core centred, its corner on the site grid
set core_x [expr {round(($die_side - $core_side) / 2.0 / 0.48) * 0.48}]
set core_y [expr {round(($die_side - $core_side) / 2.0 / 3.78) * 3.78}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f um square, die %.0f um square" \
    $cell_area $macro_area $core_side $die_side]

# Routing tracks
# The stock offsets miss the cells' pin grid, so every signal layer gets the same grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# South-west keep-out
# A square of one fifth of the core width, rounded up to whole rows, reserved for the process
# monitor. Its rows are cut back so that no follow-pin rail enters it, and Metal1 to Metal5
# are obstructed for signal and supply wires alike.
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set row_height 3.78
set keepout_side [expr {ceil($core_width / 5.0 / $row_height) * $row_height}]
set keepout [list $core_llx $core_lly \
    [expr {$core_llx + $keepout_side}] [expr {$core_lly + $keepout_side}]]

# The shortened rows start at the first site boundary east of the keep-out. The row that sits on
# the keep-out is shortened too, because its lower rail would run half inside it.
set site_width 0.48
set keepout_top [expr {round(($core_lly + $keepout_side) * $dbu)}]
set keepout_right [expr {round(($core_llx + ceil($keepout_side / $site_width) * $site_width) * $dbu)}]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 1] > $keepout_top} {
        continue
    }
    set site [$row getSite]
    set site_step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set sites [expr {[$row getSiteCount] - ($keepout_right - [lindex $origin 0]) / $site_step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $keepout_right [lindex $origin 1] $orient HORIZONTAL \
        $sites $site_step
}

create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    create_obstruction -region $keepout -layer $layer
}
puts [format "floorplan: keep-out %.2f um square at (%.2f, %.2f)" $keepout_side $core_llx $core_lly]

save_stage floorplan
