# ECO 1 clean-up: the inverter that release 1.0's routing repair left without a load is removed

source [file dirname [info script]]/eco1_setup.tcl

load_stage repair
read_new_registers
set block [ord::get_db_block]
set before [cell_state]
set nets_before [net_names]

set name rebuffer12725
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "clean: no cell $name"
}
set output [[$inst getFirstOutput] getNet]
if {$output ne "NULL" && ([llength [loads_of $output]] > 0 || [llength [$output getBTerms]] > 0)} {
    error "clean: $name drives [llength [loads_of $output]] loads on [$output getName]"
}
set input [[$inst findITerm A] getNet]
note "$name ([[$inst getMaster] getName]) reads [$input getName] and drives no load"

set_global_route_layers
global_route -start_incremental
odb::dbInst_destroy $inst
if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $output
}
set count [reroute_nets [list [$input getName]]]
note "$count nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $step_dir/route_drc.rpt -verbose 1
global_connect

file delete $step_dir/changes.txt
record_changes $before [cell_state]
check_group_gates
save_stage clean
