# ECO 2 timing repair: every mode at both corners on the extracted parasitics, release 1.1's cells
# kept as they are, then the changed nets routed again

source [file dirname [info script]]/eco2_setup.tcl

run_eco1_step repair
