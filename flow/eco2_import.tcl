# ECO 2 import: the cones of the read answer's low byte and of the sequencer's start rule from the new
# netlist into release 1.1's routed database, and the gates of the old cones swept

source [file dirname [info script]]/eco2_setup.tcl

run_eco1_step import
