# Trial routing: the nets that the rewire changed, routed again on release 1.2's routed layout

source [file dirname [info script]]/trial_setup.tcl

load_stage rewire
set block [ord::get_db_block]
set trial_group [group_in_use]
set before [layout_state]

set names [read_lines $::build_dir/rewire/nets.txt]
route_nets $names
global_connect

check_cells_kept $before
check_group_gates
save_stage route
