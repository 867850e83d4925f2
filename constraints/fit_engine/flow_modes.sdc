# mode pins in the flow
# The flow works in the functional mode with scan_en left free, so that shift
# paths get hold repair. test_mode is held low as in sign-off's functional
# mode, because with it free the reset bypass put rst_n on the recovery check
# of every flop at the port budget, and those paths, real only at the shift
# clock, took the bounded setup repair. scan_en gets no setup budget for the
# same reason: sign-off holds it constant in both modes.
set_case_analysis 0 [get_ports test_mode]
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
