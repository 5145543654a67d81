# Design, modes and checks

design = "design.json"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Port bits that the interface fixes
[[allow]]
what = "constant_output"
names = ["axi_arid[2]", "axi_arid[3]"]
reason = "the four walkers number their reads 0 to 3, so the top two bits of the 4-bit read ID are always 0"

[[allow]]
what = "constant_output"
names = ["axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "every burst is one or two beats, so only bit 0 of the burst length ever changes"

[[allow]]
what = "unread_input"
names = ["net_in_flit[40]", "net_in_flit[41]", "net_in_flit[42]", "net_in_flit[43]", "net_in_flit[44]", "net_in_flit[45]", "net_in_flit[46]", "net_in_flit[47]", "net_in_flit[48]", "net_in_flit[49]", "net_in_flit[50]", "net_in_flit[51]", "net_in_flit[52]", "net_in_flit[53]", "net_in_flit[54]", "net_in_flit[55]", "net_in_flit[56]"]
reason = "bits 56 to 40 of a flit are reserved, and the ingress ignores them"

# Memory macros with our own behavioural models, and the kit's views without
# power of their own (make macro-views), since the limits add the
# specification's power to each instance. Timing is the kit's.
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]
lib = { slow = "build/macro-views/fakeram7_2048x39.lib", typical = "build/macro-views/fakeram7_2048x39.lib", fast = "build/macro-views/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib = { slow = "build/macro-views/fakeregfile_64x64.lib", typical = "build/macro-views/fakeregfile_64x64.lib", fast = "build/macro-views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]
lib = { slow = "build/macro-views/fakeregfile_32x46.lib", typical = "build/macro-views/fakeregfile_32x46.lib", fast = "build/macro-views/fakeregfile_32x46.lib" }

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "each reset pin is asynchronous to both clocks and enters the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets straight to the flops on the scan clock"

# Register ring handshake between the ring and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.ring_handshake_clear"]
reason = "the request toggle and the ring's clear flag reach the core through sync_2ff in the register block"

[[crossing]]
scheme = "synchroniser"
from = ["u_tile_regs.acknowledge_toggle", "u_tile_regs.core_handshake_clear"]
reason = "the acknowledge toggle and the core's clear flag reach the ring node through its sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
to = ["u_tile_regs.captured_write", "u_tile_regs.captured_address", "u_tile_regs.captured_data"]
reason = "the ring node holds the request words from before it flips the request toggle until the acknowledge returns, and the core captures them only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_tile_regs.response_data"]
to = ["u_ring_node.result_data"]
reason = "the core holds the read result from before it flips the acknowledge toggle, and the ring node captures it only on the synchronized acknowledge"

# Core status seen by the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset_q"]
reason = "the ring node answers requests with the error bit while the core is in reset, and reads that state through its sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.fail"]
reason = "the sticky memory test result reaches the ring clock flops that drive mbist_done and mbist_fail through the ring node's sync_2ff"

# Power of the sustained workload over its busy window, fed at the bump points of signoff/power_sources.toml
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# The bump points follow the outline, so the committed copy must match the one the floorplan writes
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/signoff-sources/power_sources.toml"
