source $::env(PROJECT_ROOT)/flow/blackfish_tf/dispatcher_place.tcl

# the top's own chains; the engines' chains run straight between their ports
scan_stitch 4 1000

# port buffers from global placement join the grid
global_connect
