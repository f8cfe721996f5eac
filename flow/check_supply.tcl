# Supply connectivity check

# Count supply pins left off their nets
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} { puts "loose supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
puts "supply pins off their nets: $loose"
if {$loose > 0} { error "supply check failed: $loose supply pins unconnected" }

# Check that every shape of each supply net joins the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "supply check passed"
