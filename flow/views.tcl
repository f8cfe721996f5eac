# Hand-off views

source flow/config.tcl
source flow/backend_config.tcl
set_thread_count $::env(THREADS)
set final_dir $::env(BACKEND_DIR)/final
set view_dir $::env(BACKEND_DIR)/views
set work_dir $view_dir/work
set view $::env(VIEW)
file mkdir $work_dir

# The view names the job: abstract, a mode (its constraints) or mode_corner (its timing model)
lassign [split $view _] mode corner
if {$view eq "abstract"} {
  set corner ""
} elseif {$mode ni {func shift} || ($corner ne "" && $corner ni $spef_corners)} {
  error "views: unknown view $view"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }

# Load one corner alone, since a session with several gives the fast view the slow clock-to-output
if {$view ne "abstract"} {
  set corner_libs [dict create slow $slow_libs fast $fast_libs typical $typical_libs]
  foreach lib [dict get $corner_libs [expr {$corner eq "" ? "slow" : $corner}]] { read_liberty $lib }
}
read_db $final_dir/mauve_rmw.odb
if {[[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] eq "NULL"} {
  read_lef $clock_lef
}

# Abstract: the writer's pins and its whole-die blocks on M1 to M7, and the power grid's own shapes on M8 to M9,
# with each M8 to M9 via array as one V8 box, which scripts/views/abstract_lef.py joins into the hand-off LEF
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $work_dir/occupied.lef
  set grid [open $work_dir/grid_shapes.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] x y
          set cuts {}
          foreach cut [$via getBoxes] {
            if {[[$cut getTechLayer] getName] eq "V8"} { lappend cuts $cut }
          }
          if {![llength $cuts]} continue
          set x_low [tcl::mathfunc::min {*}[lmap cut $cuts { $cut xMin }]]
          set y_low [tcl::mathfunc::min {*}[lmap cut $cuts { $cut yMin }]]
          set x_high [tcl::mathfunc::max {*}[lmap cut $cuts { $cut xMax }]]
          set y_high [tcl::mathfunc::max {*}[lmap cut $cuts { $cut yMax }]]
          puts $grid [list [$net getName] V8 [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]]
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer ni {M8 M9}} continue
          puts $grid [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  close $grid
  puts "views: abstract parts written"
  exit
}

# Constraints of the mode as the integrator reads them, with the port drivers
set ::clock_tree_built 1
set mode_sdc constraints/mauve_rmw_$mode.sdc
if {$corner eq ""} {
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  read_spef $view_dir/mauve_rmw_slow.spef
  write_sdc $view_dir/mauve_rmw_$mode.sdc
  puts "views: $mode constraints written"
  exit
}

# Read the mode without its port drivers. set_drive 0 cannot undo a driving cell, and write_timing_model
# would count the clock port's driver into every arc.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $mode_sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Time the model on the handed-off parasitics, as sign-off extracts them
read_spef $view_dir/mauve_rmw_$corner.spef

write_timing_model -library_name mauve_rmw_${mode}_$corner -cell_name mauve_rmw $view_dir/mauve_rmw_${mode}_$corner.lib
puts "views: $mode model at the $corner corner written"
