# Port timing of the flat block, in the terms of its timing model

set script flat_ports
source [file join [file dirname [info script]] .. signoff read_layout.tcl]

set out_path [check_setting $script FLAT_PORTS_OUT]
set ports [check_setting $script FLAT_PORTS]

# Read the view without port drivers, as the models are written, and with gate enables free in shift. Port
# delays are read before the tree, against the clock edge rather than a register's clock pin, so that no
# reconvergence credit changes which path is worst at a port.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
hold_back_gate_case_analysis
set ::clock_tree_built 0
lassign [read_timing_view $script] mode corner
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
foreach item $::held_back {
  puts "$script: case analysis $item reaches clock gate enables and is left out"
}
set scale [ps_per_unit]

proc to_ps {time} {
  return [expr {[sta::time_sta_ui $time] * $::scale}]
}

# Worst figure of each bit and clock on one side, from one query over the bits. At an input it is setup or
# hold as the model counts it (data delay from the port against the capture clock's latency, with the
# register's check), at an output clock to output. A register end that reaches the path count before every
# bit has been seen there is counted as unresolved, since an unseen bit's worst path may lie beyond the count.
proc port_times {bits input side count} {
  if {$input} {
    set ends [find_timing_paths -from $bits -path_delay $side -group_path_count 1000000 -endpoint_path_count $count]
  } else {
    set ends [find_timing_paths -to $bits -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  }
  set times [dict create]
  set paths [dict create]
  set starts [dict create]
  foreach end $ends {
    set arrival [to_ps [$end data_arrival_time]]
    if {$input} {
      set start [[$end path] start_path]
      set bit [get_full_name [$start pin]]
      set pin [get_full_name [$end pin]]
      dict incr paths $pin
      dict set starts $pin $bit 1
      if {[$end is_unconstrained] || [$end is_path_delay] || ![$end is_check]} continue
      set data [expr {$arrival - [to_ps [$start arrival]]}]
      set latency [to_ps [$end target_clk_delay]]
      set margin [to_ps [$end margin]]
      if {$side eq "max"} {
        set value [expr {$data - $latency + $margin}]
      } else {
        set value [expr {$latency - $data + $margin}]
      }
    } else {
      if {[$end is_unconstrained] || [$end is_path_delay] || ![$end is_output_delay]} continue
      set bit [get_full_name [$end pin]]
      set value $arrival
    }
    set clock [get_name [$end target_clk]]
    if {![dict exists $times $bit $clock]} {
      dict set times $bit $clock $value
    } elseif {$input || $side eq "max"} {
      dict set times $bit $clock [expr {max([dict get $times $bit $clock], $value)}]
    } else {
      dict set times $bit $clock [expr {min([dict get $times $bit $clock], $value)}]
    }
  }
  set unresolved 0
  dict for {pin number} $paths {
    if {$number >= $count && [dict size [dict get $starts $pin]] < [llength $bits]} {
      incr unresolved
    }
  }
  if {[llength $ends] >= 1000000} {
    incr unresolved
  }
  return [list $times $unresolved]
}

# Time a whole bus in one query, and raise the path count of an input bus until every register end is
# complete. One query a bit gives the same figures but takes over 8 minutes a run at SS.
proc bus_times {bits input side} {
  set count 1000
  while 1 {
    lassign [port_times $bits $input $side $count] times unresolved
    if {$unresolved == 0} {
      return $times
    }
    if {$count >= 100000} {
      check_fail $::script "$unresolved register ends still reach $count paths from [llength $bits] bits"
    }
    puts "$::script: $unresolved register ends reach $count paths, counting again with more"
    set count [expr {$count * 10}]
  }
}

# Write one line a bit, clock and kind, and "none" for a bit that has no timed path on a side, so that the
# check can tell a bit without a path from one that was never timed. The last line counts the bits.
set out [open $out_path w]
puts $out "# bit clock kind ps"
set total_bits 0
set lines 0
set samples {}
foreach bus $ports {
  set bits [get_ports -quiet $bus]
  if {$bits eq ""} {
    set bits [get_ports -quiet "$bus\[*\]"]
  }
  if {$bits eq ""} {
    check_fail $script "no port $bus in the netlist"
  }
  set start [clock milliseconds]
  set input [expr {[get_property [lindex $bits 0] direction] eq "input"}]
  set timed 0
  set untimed 0
  foreach side {max min} {
    if {$input} {
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
    } else {
      set kind [expr {$side eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
    }
    set times [bus_times $bits $input $side]
    set index 0
    foreach bit $bits {
      set name [get_full_name $bit]
      set figures [expr {[dict exists $times $name] ? [dict get $times $name] : {}}]
      if {$index % 16 == 0 || $index == [llength $bits] - 1} {
        lappend samples [list $bit $input $side $name $figures]
      }
      incr index
      if {![dict exists $times $name]} {
        puts $out "$name - $kind none"
        incr untimed
        continue
      }
      dict for {clock value} [dict get $times $name] {
        puts $out [format "%s %s %s %.2f" $name $clock $kind $value]
        incr lines
      }
      incr timed
    }
  }
  incr total_bits [llength $bits]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "%s: %s, %d bits, %d sides timed, %d without a path, %.1f s" $script $bus [llength $bits] $timed \
    $untimed $seconds]
}
puts $out "# bits $total_bits"
close $out
if {$lines == 0} {
  check_fail $script "no timed path at any port"
}

# Time every 16th bit of each bus again on its own, and fail if any figure differs from the bus query
set start [clock milliseconds]
set largest 0.0
foreach sample $samples {
  lassign $sample bit input side name bus_figures
  set own [dict create]
  lassign [port_times [list $bit] $input $side 1] times unresolved
  if {[dict exists $times $name]} {
    set own [dict get $times $name]
  }
  if {[lsort [dict keys $own]] ne [lsort [dict keys $bus_figures]]} {
    check_fail $script "$name ($side) is timed on clocks {[dict keys $own]} alone\
      but {[dict keys $bus_figures]} in its bus"
  }
  dict for {clock value} $own {
    set bus_value [dict get $bus_figures $clock]
    set difference [expr {abs($value - $bus_value)}]
    if {$difference > 0.005} {
      check_fail $script [format "%s (%s, %s) is %.3f ps alone but %.3f ps in its bus" $name $side $clock \
        $value $bus_value]
    }
    set largest [expr {max($largest, $difference)}]
  }
}
puts [format "%s: %d sampled bit sides timed alone agree with their bus within %.3f ps, %.1f s" $script \
  [llength $samples] $largest [expr {([clock milliseconds] - $start) / 1000.0}]]
puts "$script: $lines port times of $total_bits bits, mode $mode at $corner, in $out_path"
