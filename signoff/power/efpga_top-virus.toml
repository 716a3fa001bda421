[power]
mode = "func"
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
# Each tile's own power on this workload, from the tile's sign-off power run
# (tile-27, 10.904 mW at TT); without it the top's drop leaves the tiles'
# current out.
macro_mw.efpga_tile = 10.904
