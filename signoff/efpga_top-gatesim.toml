include = ["signoff/efpga_top.toml"]

# GATE SIMULATION
# The tiles run as RTL here, which delay_ps does not reach, so the cut cells
# get their 20 ps from a cell model. The model also slows the RTL bench
# (957 s against 40 s), so this file serves --only gatesim alone, standing
# in for the tool rows efpga_top:gatesim:*.
[sim]
models = ["tb/sim/cut_cells_delayed.v"]
