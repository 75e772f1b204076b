# Deliberately bad constraints for the placement checks: a port that does not exist
source constraints/ptx_capture.sdc
set_false_path -from [get_ports no_such_port]
