# Port net check
# Every output port's net must have the port as its only load: a cell input
# on that net reads the port after its buffer, so the top's load on the port
# slows it, and a timing model of the block cannot hold it. The check reads
# the routed DEF and fails on each output port whose net has another load,
# naming the port and the loads.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set def_file [setting_from_env DEF $result_dir/final.def]
set failures 0

if {![file exists $def_file]} {
  puts "check_port_nets: FAIL no layout at $def_file"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
puts "check_port_nets: layout $def_file"

set outputs 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  incr outputs
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    puts "check_port_nets: FAIL $name has no net"
    incr failures
    continue
  }
  # Loads: cell inputs on the net, and any other port
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    switch [$iterm getIoType] {
      OUTPUT { lappend drivers $pin }
      INOUT { lappend loads $pin }
      default { lappend loads $pin }
    }
  }
  foreach other [$net getBTerms] {
    if {[$other getName] ne $name} {
      lappend loads "port [$other getName]"
    }
  }
  if {[llength $drivers] != 1} {
    puts "check_port_nets: FAIL $name net [$net getName] has [llength $drivers] drivers: [join $drivers { }]"
    incr failures
  }
  if {[llength $loads] > 0} {
    puts "check_port_nets: FAIL $name net [$net getName] driven by [join $drivers { }] has other loads: [join [lsort $loads] { }]"
    incr failures
  }
}

if {$outputs == 0} {
  puts "check_port_nets: FAIL no output port found"
  exit 1
}
if {$failures > 0} {
  puts "check_port_nets: FAIL $failures of $outputs output ports"
  exit 1
}
puts "check_port_nets: PASS $outputs output ports, each the only load of its net"
