include = ["signoff/efpga_top.toml"]

# GATE SIMULATION WITH DELAYED CUT CELLS
# At the top the tiles are simulated as their RTL, and the unconfigured
# fabric is combinationally cyclic: from a random start route_en may be high
# until reset acts, and a loop with no delay stops the simulator. The tile's
# own configuration gives its netlist's cut gates 20 ps (delay_ps), which
# reaches netlists alone. Here the two cells that the cut cells are built on
# get the same 20 ps through a model, which reaches the tiles' RTL. The tool
# applies the model to the RTL bench as well, whose ten runs then took 957 s
# against their 40 s, so the model stays out of signoff/efpga_top.toml and
# serves the gate simulation alone, as the stand-in for the tool rows
# efpga_top:gatesim:* (signoff/pending):
#   signoff run signoff/efpga_top-gatesim.toml --only gatesim
[sim]
models = ["tb/sim/cut_cells_delayed.v"]
