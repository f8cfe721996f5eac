# Clock arrivals at flip-flops and SRAM clock pins

# Rising-edge arrival at a pin in ps, midway between early and late, as sign-off reads it
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

proc sram_clock_pin {inst} {
  get_pins [get_full_name [get_cells [$inst getName]]]/clk
}

# Clock pins of the flip-flops whose data reach the SRAM's inputs
proc sram_launch_pins {inst} {
  set cell [get_cells [$inst getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set launch {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_port]} continue
    if {![get_property $pin is_register_clock]} continue
    if {[[[get_property $pin instance] liberty_cell] name] in {fakeram7_64x256 fakeram7_256x32 fakeram7_128x64}} continue
    lappend launch $pin
  }
  return $launch
}

# Print each SRAM's clock arrival against the flip-flops that drive it, and the spread over all sinks of a clock
proc report_clock_arrivals {clock corners file} {
  set out [open $file w]
  puts $out [format "%-36s %-6s %9s %9s %9s %9s" sram corner clock first_ff last_ff lead]
  foreach inst [sram_instances] {
    set launch [sram_launch_pins $inst]
    foreach corner $corners {
      set arrival [clock_arrival [sram_clock_pin $inst] $corner]
      set launch_times [lmap pin $launch { clock_arrival $pin $corner }]
      if {![llength $launch_times]} { set launch_times [list $arrival] }
      set first [tcl::mathfunc::min {*}$launch_times]
      set last [tcl::mathfunc::max {*}$launch_times]
      puts $out [format "%-36s %-6s %9.1f %9.1f %9.1f %9.1f" [$inst getName] $corner $arrival $first $last [expr {$first - $arrival}]]
    }
  }
  puts $out ""
  set sinks [concat [all_registers -clock $clock -clock_pins] [lmap inst [sram_instances] { sram_clock_pin $inst }]]
  foreach corner $corners {
    set times [lmap pin $sinks { clock_arrival $pin $corner }]
    set times [lsearch -all -inline -not -exact $times ""]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set line [format "%s %s: %d sinks, insertion %.1f ps, first %.1f ps, skew %.1f ps" $clock $corner [llength $times] $last $first [expr {$last - $first}]]
    puts $out $line
    puts $line
  }
  close $out
}
