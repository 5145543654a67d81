# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the placed layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $result_dir/place.def

# Draw cells, macros and blockages without wires.
# The picture is drawn wide because cells narrower than a pixel are left out.
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  $result_dir/place_full.png
puts "image: $result_dir/place_full.png"
