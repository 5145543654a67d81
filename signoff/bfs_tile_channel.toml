include = ["signoff/bfs_tile.limits.toml", "signoff/power_sources.toml", "signoff/bfs_tile.common.toml"]
name = "bfs_tile-channel"

# Release 1.2, the sensor channel ECO on release 1.1's routed layout
[files]
synth = "build/synth/bfs_tile.v"
def = "build/sensor-channel/final.def"
gds = "build/sensor-channel/final.gds"

# A metal-only change
# Routing blockages open a channel on M6 and a landing on M5 and M6 for the
# sensor's wiring, the M5 straps are cut at the landing, and the nets that
# had wires there are routed again. Cells, fill, connections, pins, the
# outline, the clock tree and the layers above the signal routing stay as
# release 1.1 has them.
[frozen]
start = "build/port-eco/final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "clock_tree", "logic", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.2 only blocks routing in the sensor channel and landing, cuts the M5 straps at the landing and reroutes the nets that had wires there"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
