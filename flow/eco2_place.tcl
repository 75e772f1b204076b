# ECO 2 placement: the imported cones beside their connections, legalized around release 1.1's cells

source [file dirname [info script]]/eco2_setup.tcl

run_eco1_step place {{load_stage scan} {load_stage import}}
