# Shared set-up of the ECO 2 steps
#
# ECO 2 imports cones, places, routes, repairs and fills as ECO 1 did, so those steps run ECO 1's
# scripts under ECO 2's names: release 1.1's cells are the start cells, and every cell or net that
# ECO 2 adds is named eco2_*.

set ::env(ECO1_STEP) $::env(ECO2_STEP)
source [file dirname [info script]]/eco1_setup.tcl

set design ptx_eco2
set eco2_flow_dir [file dirname [info script]]

foreach name {is_new prefix_new_objects} {
    proc $name [info args $name] [string map {eco1_ eco2_} [info body $name]]
}

# One of ECO 1's step scripts, run at the top level with ECO 2's names, start release and the
# given replacements in its text
proc run_eco1_step {name {replacements {}}} {
    set in [open $::eco2_flow_dir/eco1_$name.tcl]
    set text [read $in]
    close $in
    set setup "source \[file dirname \[info script\]\]/eco1_setup.tcl\n"
    if {[string first $setup $text] < 0} {
        error "eco1_$name.tcl does not begin with ECO 1's set-up"
    }
    set text [string map [list $setup {}] $text]
    set text [string map [concat {eco1_ eco2_ {release 1.0} {release 1.1}} $replacements] $text]
    uplevel #0 $text
}

# Spare groups
# One group of the mix stands at each point of the grid, each cell's inputs held by the group's tie
# cells, at most eight inputs to a tie cell, the cells' fanout limit, and the diodes on the last tie
# net, since diodes do not count as fanout. Outputs stay open.
# Each entry: role, cell, input pins
set spare_mix {
    inv0    sg13g2_inv_1          {A}
    inv1    sg13g2_inv_1          {A}
    nand0   sg13g2_nand2_1        {A B}
    nand1   sg13g2_nand2_1        {A B}
    nor0    sg13g2_nor2_1         {A B}
    nor1    sg13g2_nor2_1         {A B}
    aoi     sg13g2_a21oi_1        {A1 A2 B1}
    oai     sg13g2_o21ai_1        {A1 A2 B1}
    mux     sg13g2_mux2_1         {A0 A1 S}
    xor     sg13g2_xor2_1         {A B}
    buf     sg13g2_buf_4          {A}
    split   sg13g2_buf_4          {A}
    flop    sg13g2_sdfrbpq_1      {CLK D RESET_B SCD SCE}
    gate    sg13g2_slgcp_1        {CLK GATE SCE}
    delay0  sg13g2_dlygate4sd3_1  {A}
    delay1  sg13g2_dlygate4sd3_1  {A}
    diode0  sg13g2_antennanp      {A}
    diode1  sg13g2_antennanp      {A}
}
set spare_tie_fanout 8

proc spare_name {group role} {
    return [format "eco2_spare%03d_%s" $group $role]
}
