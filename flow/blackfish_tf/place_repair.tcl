# setup repair on the legal placement, in the functional mode: the flow's
# constraints leave scan_en and test_mode free, and their paths into the
# engines would otherwise take the repair; hold waits for the clock tree
set_dont_use $::env(DONT_USE_CELLS)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(PROJECT_ROOT)/flow/blackfish_tf/channel_ports.tcl
detailed_placement
check_placement
channel_hold
estimate_parasitics -placement

# repair buffers join the grid
global_connect
