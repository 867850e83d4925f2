# a bad input for check_reset_crossing.tcl: clk_ctrl is deleted and the gate
# that makes it is cut, so the control registers are unclocked and every path
# into them is unconstrained; appended to a copy of the top's scan.sdc, and
# the copy given to the check by SDC_DIR
delete_generated_clock [get_clocks clk_ctrl]
set_disable_timing [get_cells u_clock_reset/u_ctrl_gate/u_icg]
