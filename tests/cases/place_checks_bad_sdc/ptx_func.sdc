# Deliberately bad constraints for the placement checks: a port that does not exist
source constraints/ptx_func.sdc
set_false_path -from [get_ports no_such_port]
# and the trigger left without a clock
unset_input_delay -clock clk_core [get_ports trigger]
