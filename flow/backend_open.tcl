# Back-end stage entry and exit

source flow/config.tcl
source flow/backend_config.tcl
set_thread_count $::env(THREADS)
set backend_dir $::env(BACKEND_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }

# Load setup at the slow corner and hold at the fast one
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

# The SLVT trunk buffers' LEF is read after the database, which replaces the libraries read before it
proc open_database {path} {
  global clock_lef clock_buffers
  read_db $path
  if {[[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] eq "NULL"} {
    read_lef $clock_lef
  }
  unset_dont_use [lsearch -all -inline $clock_buffers *_SL]
  read_constraints
}

proc read_constraints {} {
  global layout_sdc platform_dir
  read_sdc $layout_sdc
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {stage} {
  global backend_dir
  file mkdir $backend_dir/$stage
  write_db $backend_dir/$stage/$stage.odb
  write_def $backend_dir/$stage/$stage.def
  puts "saved $stage"
}

# Print the worst setup slack at the slow corner, hold at the fast one, and the cell area, under a label
proc worst_slack {corner side} {
  set worst 1e9
  foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

proc report_stage {label} {
  puts [format "%s: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" $label [worst_slack slow max] [worst_slack fast min]]
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_design_area
}

# Print the hold buffers' share of the cell area and the share of SLVT cells, under a label
proc report_cell_mix {label} {
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match *_SL $name]} { incr slvt }
  }
  puts [format "%s: %d cells, %.1f um2; hold buffers %d, %.1f um2 (%.2f%%); SLVT %.2f%% of cells" $label $cells $area \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $area}] [expr {100.0 * $slvt / $cells}]]
}

# Put a buffer between each switching port and the logic gates and flip-flops that it meets, as sign-off asks
# (a flip-flop is logic there, and an input that hold repair leaves without a delay cell would meet one).
# Repairs can take a port buffer out or join a gate to the port again, so each stage calls this after its
# last repair.
proc buffer_bare_ports {} {
  global port_buffer
  set kept {^(BUF|INV|HB|ICG)}
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set buffered {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$bterm getIoType] eq "INPUT" && ![regexp $kept $master]} { set bare 1 }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![regexp $kept $master]} { set bare 1 }
    }
    if {!$bare} continue
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name port_buffer \
      -net_name port_net]
    set_dont_touch $buffer
    lappend buffered [$bterm getName]
  }
  puts "port buffers: [llength $buffered] added ([lrange $buffered 0 7])"
}
