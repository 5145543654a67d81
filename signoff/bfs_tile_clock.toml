include = ["signoff/bfs_tile.limits.toml", "signoff/power_sources.toml", "signoff/bfs_tile.common.toml"]
name = "bfs_tile-clock"

# Release 2.0, a new layout of the same netlist with the designed core clock tree
[files]
synth = "build/synth/bfs_tile.v"
def = "build/clock/final.def"
gds = "build/clock/final.gds"

# A new layout against the released one
# The chip keeps its floorplan and wiring to the tile, so the ports, their
# pins, their order and the outline stay as release 1.2 has them. The cells,
# their places, the clock tree and the routing are laid out again, and the
# netlist gains the copied clock gates, the designed trunk and new repair
# cells, so none of those is held.
[frozen]
start = "build/sensor-channel/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 places, clocks and routes the same synthesized netlist again on release 1.2's floorplan, pins and outline, to build the designed core clock tree"

# Targets of release 2.0
[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
max = 0.350

[[goal]]
figure = "clock_power_mw"
max = 12.9
