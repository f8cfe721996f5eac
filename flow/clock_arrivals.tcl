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

# Late rising-edge arrival of a clock at a pin in ps, as the clock reports judge it
proc late_clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> late] || ![string is double -strict $late]} { return "" }
  return $late
}

# Clock pins of the flip-flops on a clock whose data reach the SRAM's inputs
proc sram_driver_clock_pins {inst clock} {
  set cell [get_cells [$inst getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port] || ![get_property $start is_register_clock]} continue
    set driver [sta::Pin_instance $start]
    if {[[[sta::sta_to_db_inst $driver] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $driver -filter "direction == input && is_register_clock == 1"] {
      if {$clock in [lmap item [get_property $pin clocks] { get_name $item }]} { dict set drivers [get_full_name $pin] $pin }
    }
  }
  return [dict values $drivers]
}

# Print each SRAM's lead over its driving flip-flops and the insertion and skew over all sinks of a clock, on the
# late arrival. The window is judged at the first corner and given at the others for information.
proc report_clock_arrivals {clock corners file} {
  set lead_low 0.0
  set lead_high 30.0
  set out [open $file w]
  puts $out "Late (max) rising $clock arrival in ps, with the constraints' derates and each corner's own parasitics"
  puts $out "Lead: earliest driving flip-flop minus the SRAM clock pin, window $lead_low to $lead_high ps at [lindex $corners 0]"
  puts $out ""
  puts $out [format "%-32s %-6s %6s %9s %9s %9s %9s  %s" sram corner flops clock first_ff last_ff lead window]

  # Leads of each SRAM
  set outside {}
  foreach inst [sram_instances] {
    set name [get_full_name [get_cells [$inst getName]]]
    set drivers [sram_driver_clock_pins $inst $clock]
    foreach corner $corners {
      set arrival [late_clock_arrival [sram_clock_pin $inst] $clock $corner]
      if {$arrival eq ""} { error "report_clock_arrivals: no $clock arrival at $name" }
      if {![llength $drivers]} {
        puts $out [format "%-32s %-6s %6d %9.1f %9s %9s %9s  %s" $name $corner 0 $arrival - - - "no driving flip-flop"]
        continue
      }
      set times [lmap pin $drivers { late_clock_arrival $pin $clock $corner }]
      if {"" in $times} { error "report_clock_arrivals: a flip-flop driving $name has no $clock arrival" }
      set first [tcl::mathfunc::min {*}$times]
      set lead [expr {$first - $arrival}]
      set window [expr {$lead >= $lead_low && $lead <= $lead_high ? "inside" : "outside"}]
      if {$corner eq [lindex $corners 0] && $window eq "outside"} { lappend outside $name }
      puts $out [format "%-32s %-6s %6d %9.1f %9.1f %9.1f %9.1f  %s" $name $corner [llength $drivers] $arrival $first \
        [tcl::mathfunc::max {*}$times] $lead $window]
    }
  }
  puts $out ""

  # Insertion and skew over the flip-flops and SRAM clock pins
  set sinks [lmap inst [sram_instances] { sram_clock_pin $inst }]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [sta::Pin_instance $pin]] getMaster] isBlock]} { lappend sinks $pin }
  }
  foreach corner $corners {
    set times [lmap pin $sinks { late_clock_arrival $pin $clock $corner }]
    set missing [llength [lsearch -all -exact $times ""]]
    set times [lsearch -all -inline -not -exact $times ""]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set line [format "%s %s: %d sinks, late arrival, insertion %.1f ps, first %.1f ps, skew %.1f ps" \
      $clock $corner [llength $times] $last $first [expr {$last - $first}]]
    if {$missing} { append line ", $missing sinks without arrival" }
    puts $out $line
    puts $line
  }
  set line [format "%s %s: SRAM leads outside %.0f to %.0f ps: %s" $clock [lindex $corners 0] $lead_low $lead_high \
    [expr {[llength $outside] ? [join $outside {, }] : "none"}]]
  puts $out $line
  puts $line
  close $out
}
