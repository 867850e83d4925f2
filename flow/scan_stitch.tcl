# one chain for each scan_in port: eight in the engine, of at most 1,000 flops
set chains 0
while {[[ord::get_db_block] findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
scan_stitch $chains 1000

# cells added by the flow (port buffers) join the grid
global_connect
