# Joint input switching at one corner

source flow/config.tcl
source flow/backend_config.tcl

proc fail {message} {
  puts "joint_switching: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc input {name} {
  set path [setting $name]
  if {![file readable $path]} {
    fail "cannot read $name ($path)"
  }
  return $path
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

set started [clock seconds]
set corner [setting JOINT_CORNER]
set mode [setting JOINT_MODE]
set def [input JOINT_DEF]
set sdc [input JOINT_SDC]
set spef [input JOINT_SPEF]
set out [setting JOINT_OUT]
set threads 4
if {[info exists ::env(JOINT_THREADS)]} {
  set threads $::env(JOINT_THREADS)
}
set_thread_count $threads
puts "joint_switching: $corner $mode on $def, $threads threads"

# Pick the corner's Liberty
switch -- $corner {
  SS { set libs $slow_libs }
  FF { set libs $fast_libs }
  default { fail "unknown corner $corner (SS or FF)" }
}
foreach lib $libs {
  if {![file readable $lib]} {
    fail "cannot read Liberty $lib"
  }
  read_liberty $lib
}
puts "joint_switching: [llength $libs] Liberty files read ([elapsed])"

# Read the layout
foreach lef [concat [list $tech_lef] $cell_lefs [list $clock_lef] $sram_lefs] {
  if {![file readable $lef]} {
    fail "cannot read LEF $lef"
  }
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $def"
}
puts "joint_switching: [llength [$block getInsts]] instances read ([elapsed])"

# Fail on any cell with signal pins but no timing view
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set missing 0
dict for {name count} $masters {
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins && [get_lib_cells -quiet */$name] eq ""} {
    puts "joint_switching: no Liberty cell for $name ($count instances)"
    incr missing $count
  }
}
if {$missing} {
  fail "$missing instances have no Liberty cell"
}

# Count the cells with two or more inputs on one net
set shared 0
set shared_spares 0
foreach inst [$block getInsts] {
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict incr nets [[$iterm getNet] getName]
    }
  }
  if {[llength [lsearch -all -exact [dict values $nets] 1]] < [dict size $nets]} {
    incr shared
    if {[string match spare_* [$inst getName]]} {
      incr shared_spares
    }
  }
}
puts "joint_switching: $shared cells with two or more inputs on one net, $shared_spares of them spares"

# Read the parasitics ahead of the constraints, because the port budgets take their reference from the
# routed tree. They are read again behind the constraints, as sign-off does, since the nets reduced
# while the budgets were measured would keep the port loads that they had then.
read_spef $spef
puts "joint_switching: parasitics read ([elapsed])"
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef
puts "joint_switching: constraints of $mode read ([elapsed])"

# Fail on a loaded net without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set lines [split [string trim $text] "\n"]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
  fail "no parasitic annotation report ([lindex $lines 0])"
}
set unannotated {}
foreach name [lrange $lines 1 $count] {
  set name [string trim $name]
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  puts "joint_switching: no parasitics on [lrange $unannotated 0 4]"
  fail "[llength $unannotated] loaded nets without parasitics in $spef"
}
puts "joint_switching: every loaded net has parasitics ($count open drivers left out)"

# Worst slack and its start of every endpoint that is no port, in ps
proc endpoint_slacks {side} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port]} continue
    set name [get_full_name $pin]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
      dict set found $name [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  return $found
}

# Time one input at a time, then joint
foreach joint {0 1} {
  set_joint_inputs $joint
  foreach side {min max} {
    set slacks($joint,$side) [endpoint_slacks $side]
    puts "joint_switching: joint $joint, $side, [dict size $slacks($joint,$side)] endpoints ([elapsed])"
  }
}

# Write both slacks of every endpoint
file mkdir [file dirname $out]
set channel [open $out.new w]
puts $channel [join {side endpoint start one_at_a_time_ps joint_ps joint_start} \t]
foreach side {min max} {
  set check [expr {$side eq "min" ? "hold" : "setup"}]
  dict for {name single} $slacks(0,$side) {
    if {![dict exists $slacks(1,$side) $name]} {
      fail "$name has a $check slack one input at a time but none joint"
    }
    lassign $single single_slack single_start
    lassign [dict get $slacks(1,$side) $name] joint_slack joint_start
    puts $channel [join [list $check $name $single_start [format %.3f $single_slack] [format %.3f $joint_slack] \
      $joint_start] \t]
  }
  if {[dict size $slacks(1,$side)] != [dict size $slacks(0,$side)]} {
    fail "[dict size $slacks(1,$side)] $check endpoints joint against [dict size $slacks(0,$side)] one at a time"
  }
}
close $channel
file rename -force $out.new $out
puts "joint_switching: wrote $out ([elapsed])"
