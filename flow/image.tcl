# Layout picture

source [file join [file dirname [info script]] settings.tcl]
set stage [setting_from_env IMAGE_STAGE place]
set area [setting_from_env IMAGE_AREA ""]

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $result_dir/$stage.def

# Draw the placed cells, macros and blockages without wires, and the routed
# design with its signal and clock wires.
# The picture is drawn wide because cells narrower than a pixel are left out.
if {$area eq ""} {
  set wires [expr {$stage eq "place" ? "false" : "true"}]
  save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $wires] \
    -display_option [list Nets/Clock $wires] \
    -display_option [list Layers/* $wires] \
    -display_option {Instances/Physical/* false} \
    $result_dir/${stage}_full.png
  puts "image: $result_dir/${stage}_full.png"
  exit
}

# Draw a window of M5 and M6 alone, with the supply straps, to show the
# sensor channel and the landing free of the tile's wires
save_image -width 1600 -area $area \
  -display_option {Layers/* false} \
  -display_option {Layers/M5 true} \
  -display_option {Layers/M6 true} \
  -display_option {Instances/* false} \
  -display_option {Blockages/Routing false} \
  $result_dir/${stage}_area.png
puts "image: $result_dir/${stage}_area.png, window $area um"
