# Timing set-up

# Read the mode's constraints, which carry the derates
read_sdc $sdc_file

# Set wire values and layers
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
# Scan flops stay free to be resized, unlike in synthesis, where plain flops
# must be mapped first
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICG*}
