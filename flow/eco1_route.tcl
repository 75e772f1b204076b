# ECO 1 routing: the nets that the import, scan and placement steps changed, routed again on the
# release's routed layout

source [file dirname [info script]]/eco1_setup.tcl

load_stage place
read_new_registers
set block [ord::get_db_block]
set before [cell_state]
set nets_before [net_names]

set changed {}
foreach earlier {import scan place} {
    foreach name [read_lines $::build_dir/$earlier/nets.txt] {
        dict set changed [db_name $name] 1
    }
}

set_global_route_layers
global_route -start_incremental
set count [reroute_nets [dict keys $changed]]
note "$count nets routed again"
global_route -end_incremental -congestion_report_file $step_dir/congestion.rpt

# Antennas, with the release's cells locked while diodes are placed
lock_start_cells
repair_antennas sg13g2_antennanp -ratio_margin 20
unlock_start_cells

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $step_dir/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $step_dir/antenna.rpt]
global_connect
note "$antennas antenna violations after detailed routing"

prefix_new_objects $before $nets_before
file delete $step_dir/changes.txt $step_dir/nets.txt
record_changes $before [cell_state]
check_group_gates
save_stage route
