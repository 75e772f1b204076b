# ECO 2 finish: fill, the checks and files of the final stage, and the timing of every mode and corner

source [file dirname [info script]]/eco2_setup.tcl

run_eco1_step finish {{load_stage clean} {load_stage repair}}
