[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
# Each tile's own power on this workload, from the tile's sign-off power run
# (tile-27, 7.582 mW at TT); without it the top's drop leaves the tiles'
# current out.
macro_mw.efpga_tile = 7.582
