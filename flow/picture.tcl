# Picture of a stage from its DEF (run by openroad, which cannot read the layout database)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach ram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$ram.lef
}
read_def $::env(PICTURE_DEF)

# Cells and SRAMs in view, supply wires hidden
set image_options [list -resolution [expr {$::env(PICTURE_RESOLUTION) + 0.0}] -display_option {Nets/Power false}]
set mark [expr {[info exists ::env(PICTURE_MARK)] ? $::env(PICTURE_MARK) : ""}]
if {$mark eq ""} {
    save_image {*}$image_options $::env(PICTURE_PNG)
} else {
    # Marked cells
    # The GUI's selection takes a glob and works only inside the GUI, so the marked picture is saved
    # from a script that the GUI runs. An exit inside that script does not reach the shell, so the
    # counts are compared after it. Highlight group 1 is yellow, which stands out against the red
    # channels and green cells.
    if {[regexp {[*?\[\]\\]} $mark]} {
        puts "picture: PICTURE_MARK $mark must be a plain name prefix"
        exit 1
    }
    set marked 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $mark* [$inst getName]]} {
            incr marked
        }
    }
    if {$marked == 0} {
        puts "picture: no instance name starts with $mark"
        exit 1
    }
    set selected 0
    gui::show {
        set ::selected [select -type Inst -name $::mark* -highlight 1]
        if {$::selected == $::marked} {
            save_image {*}$::image_options $::env(PICTURE_PNG)
        }
    } false
    if {$selected != $marked} {
        puts "picture: the GUI marked $selected instances, but $marked start with $mark"
        exit 1
    }
    puts "picture: $selected instances starting with $mark marked"
}
