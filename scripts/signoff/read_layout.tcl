# Layout loading for the sign-off scripts

proc check_fail {script message} {
  puts "$script: FAIL $message"
  exit 1
}

proc check_setting {script name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    check_fail $script "$name is not set"
  }
  return [string trim $::env($name)]
}

proc check_input {script name} {
  set path [check_setting $script $name]
  if {![file readable $path]} {
    check_fail $script "cannot read $name ($path)"
  }
  return $path
}

proc platform_dir {script} {
  set path [check_setting $script FLOW_HOME]/platforms/asap7
  if {![file isdirectory $path]} {
    check_fail $script "no ASAP7 platform in $path"
  }
  return $path
}

# Technology, cell and macro LEFs, unless CHECK_LEFS lists others
proc read_layout {script} {
  set platform [platform_dir $script]
  if {[info exists ::env(CHECK_LEFS)] && [string trim $::env(CHECK_LEFS)] ne ""} {
    set lefs $::env(CHECK_LEFS)
  } else {
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
      lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram7_128x64} {
      lappend lefs $platform/lef/$macro.lef
    }
  }
  foreach lef $lefs {
    if {![file readable $lef]} {
      check_fail $script "cannot read LEF $lef"
    }
    puts "$script: reading [file tail $lef]"
    read_lef $lef
  }

  set def [check_input $script CHECK_DEF]
  puts "$script: reading $def"
  read_def $def
  if {[ord::get_db_block] eq "NULL"} {
    check_fail $script "no design in $def"
  }
}

# Liberty of one corner, every Vt, and the macros (one view for all corners)
proc read_corner_liberty {script corner} {
  if {[lsearch -exact {SS TT FF} $corner] < 0} {
    check_fail $script "unknown corner $corner"
  }
  set lib_dir [platform_dir $script]/lib/NLDM
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set matches [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      if {[llength $matches] != 1} {
        check_fail $script "no single Liberty file for $group $vt $corner"
      }
      lappend libs [lindex $matches 0]
    }
  }
  foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram7_128x64} {
    lappend libs $lib_dir/$macro.lib
  }
  foreach lib $libs {
    if {![file readable $lib]} {
      check_fail $script "cannot read Liberty $lib"
    }
    puts "$script: reading [file tail $lib]"
    read_liberty $lib
  }
}

# Timing view of one mode and corner, parasitics included
proc read_timing_view {script} {
  set corner [check_setting $script CHECK_CORNER]
  set mode [check_setting $script CHECK_MODE]
  read_corner_liberty $script $corner
  read_layout $script

  # Fail on any cell with signal pins but no timing view
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  set missing 0
  dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    set has_signal 0
    foreach mterm [$master getMTerms] {
      if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0} {
        set has_signal 1
        break
      }
    }
    if {$has_signal && [get_lib_cells -quiet */$name] eq ""} {
      puts "$script: no Liberty cell for $name ($count instances)"
      incr missing $count
    }
  }
  if {$missing > 0} {
    check_fail $script "$missing instances have no Liberty cell"
  }

  set sdc [check_input $script CHECK_SDC]
  puts "$script: reading $sdc (mode $mode)"
  read_sdc $sdc
  if {[llength [all_clocks]] == 0} {
    check_fail $script "$sdc defines no clock"
  }
  set_propagated_clock [all_clocks]

  set spef [check_input $script CHECK_SPEF]
  puts "$script: reading $spef (corner $corner)"
  read_spef $spef

  # Every net with a load must have parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set lines [split [string trim $annotation] "\n"]
  if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
    check_fail $script "no parasitic annotation report"
  }
  set unannotated {}
  foreach name [lrange $lines 1 $count] {
    set name [string trim $name]
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
    } else {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        check_fail $script "cannot find driver $name of the annotation report"
      }
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0} {
    puts "$script: no parasitics on [lrange $unannotated 0 4]"
    check_fail $script "[llength $unannotated] loaded nets without parasitics in $spef"
  }
  puts "$script: every loaded net has parasitics ($count open drivers left out)"
  return [list $mode $corner]
}

# Picoseconds per user time unit
proc ps_per_unit {} {
  return [expr {[sta::time_ui_sta 1.0] * 1e12}]
}

# Kind of an instance: macro, fill (fill and decap), tap, spare or cell
proc instance_kind {inst} {
  if {[string match spare_* [$inst getName]]} {
    return spare
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isFiller]} {
    return fill
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    return tap
  }
  return cell
}

proc master_area {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# OpenSTA passes no rising edge through a clock gate whose enable is held at 1, so the registers
# behind it would have no clock arrival. Case analysis that reaches a clock gate enable is left out of
# the gates and set on the scan flip-flops' enables that it reaches, so that their scan arcs are still
# timed as the mode selects them.
proc hold_back_gate_case_analysis {} {
  set ::held_back {}
  rename ::set_case_analysis ::sdc_set_case_analysis
  proc ::set_case_analysis {value objects} {
    if {[lsearch -exact {1 one} $value] < 0} {
      uplevel 1 [list ::sdc_set_case_analysis $value $objects]
      return
    }
    set fanout [get_fanout -from $objects -flat]
    foreach pin $fanout {
      if {[string match ICG* [get_property [sta::Pin_instance $pin] ref_name]]
          && [lsearch -exact {ENA SE} [get_property $pin lib_pin_name]] >= 0} {
        set names {}
        foreach object $objects {
          lappend names [get_full_name $object]
        }
        set enables {}
        foreach flop_pin $fanout {
          if {[string match SDFH* [get_property [sta::Pin_instance $flop_pin] ref_name]]
              && [get_property $flop_pin lib_pin_name] eq "SE"} {
            lappend enables $flop_pin
          }
        }
        if {[llength $enables]} {
          uplevel 1 [list ::sdc_set_case_analysis $value $enables]
        }
        lappend ::held_back "$value on [join $names] (set on [llength $enables] scan flip-flop enables instead)"
        return
      }
    }
    uplevel 1 [list ::sdc_set_case_analysis $value $objects]
  }
}
