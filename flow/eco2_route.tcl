# ECO 2 routing: the nets that the import, placement and spare steps changed, routed again on release
# 1.1's routed layout

source [file dirname [info script]]/eco2_setup.tcl

run_eco1_step route {{load_stage place} {load_stage spares} {{import scan place}} {{import place spares}}}
