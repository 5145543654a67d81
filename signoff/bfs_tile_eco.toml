include = ["signoff/bfs_tile.limits.toml", "signoff/power_sources.toml", "signoff/bfs_tile.common.toml"]
name = "bfs_tile-eco"

# Release 1.1, the port net ECO on release 1.0's routed layout
[files]
synth = "build/synth/bfs_tile.v"
def = "build/port-eco/final.def"
gds = "build/port-eco/final.gds"

# A metal-only change
# The loads on output port nets move to the nets ahead of their port
# buffers, so only connections and the wires of the touched nets may differ.
# Cells, fill, pins, the outline, the clock tree and the layers above the
# signal routing stay as release 1.0 has them.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.1 moves the internal loads of output port nets ahead of their port buffers by rewiring and rerouting those nets alone"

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
