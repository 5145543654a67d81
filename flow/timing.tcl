# Timing set-up

# Read the mode's constraints, which carry the derates
read_sdc $sdc_file

# Set wire values and layers
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which the drop analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use_cells
