include = ["signoff/bfs_tile.limits.toml", "signoff/power_sources.toml", "signoff/bfs_tile.common.toml"]

# Release 1.0, the layout as the flow builds it, which a run can point
# elsewhere with -D layout=PATH
[vars]
layout = "build/pnr/final"

[files]
synth = "build/synth/bfs_tile.v"
def = "$layout.def"
gds = "$layout.gds"
