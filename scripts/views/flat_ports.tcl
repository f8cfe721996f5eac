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

# Write one line a path end: setup and hold at inputs as the model counts them (data delay from the port
# against the capture clock's latency, with the register's check), clock to output at outputs. The worst path
# to each end is the worst for the bus, since every bit of a bus has the same port delay.
set out [open $out_path w]
puts $out "# bit clock kind ps"
set lines 0
foreach bus $ports {
  set bits [get_ports -quiet $bus]
  if {$bits eq ""} {
    set bits [get_ports -quiet "$bus\[*\]"]
  }
  if {$bits eq ""} {
    check_fail $script "no port $bus in the netlist"
  }
  set input [expr {[get_property [lindex $bits 0] direction] eq "input"}]
  foreach side {max min} {
    if {$input} {
      set ends [find_timing_paths -from $bits -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $bits -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    }
    foreach end $ends {
      if {[$end is_unconstrained] || [$end is_path_delay]} continue
      set clock [get_name [$end target_clk]]
      set arrival [to_ps [$end data_arrival_time]]
      set start [[$end path] start_path]
      if {$input} {
        if {![$end is_check]} continue
        set name [get_full_name [$start pin]]
        set data [expr {$arrival - [to_ps [$start arrival]]}]
        set latency [to_ps [$end target_clk_delay]]
        set margin [to_ps [$end margin]]
        if {$side eq "max"} {
          set kind setup
          set value [expr {$data - $latency + $margin}]
        } else {
          set kind hold
          set value [expr {$latency - $data + $margin}]
        }
      } else {
        if {![$end is_output_delay]} continue
        set name [get_full_name [$end pin]]
        set kind [expr {$side eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
        set value $arrival
      }
      puts $out [format "%s %s %s %.2f" $name $clock $kind $value]
      incr lines
    }
  }
  puts "$script: $bus, [llength $bits] bits, [llength $ends] path ends"
}
close $out
if {$lines == 0} {
  check_fail $script "no timed path at any port"
}
puts "$script: $lines port times of mode $mode at $corner in $out_path"
