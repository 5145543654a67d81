include = ["signoff/bfs_tile.limits.toml", "signoff/power_sources.toml", "signoff/bfs_tile.common.toml"]
name = "bfs_tile-clock"

# Release 2.2, the layout with the designed core clock tree, which a run can
# point elsewhere with -D layout=PATH
[vars]
layout = "build/clock/final"

[files]
synth = "build/synth/bfs_tile.v"
def = "$layout.def"
gds = "$layout.gds"

# A new layout against the released one
# The chip keeps its floorplan and wiring to the tile, so the ports, their
# pins, their order and the outline stay as release 2.0 has them. The RTL is
# mended, and the netlist is synthesized, placed, clocked and routed again,
# so no cell or wire is held.
[frozen]
start = "build/release-2.0/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 lays out the mended RTL again on release 2.0's floorplan, pins and outline"

# Targets of the designed clock tree
[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
max = 0.350

[[goal]]
figure = "clock_power_mw"
max = 12.9
