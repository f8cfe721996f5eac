# Macro placement

source flow/open.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $dbu}]
set core_y [expr {[$core yMin] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / $dbu}]
set row_height [expr {[[$row getSite] getHeight] / $dbu}]

# Find each SRAM by the name and index of its wrapper, as u_mb_ram[2].u_sram.u_macro or g_mb[2].u_mb_ram.u_macro
proc find_macro {wrapper index} {
  if {$index eq ""} {
    set pattern "(^|\\.)${wrapper}\\.(.*\\.)?u_macro$"
  } else {
    set pattern "(^|\\.)(${wrapper}\\\[${index}\\\]|\[^.\]*\\\[${index}\\\]\\.${wrapper})\\.(.*\\.)?u_macro$"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  error "no macro for $wrapper $index"
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }

# Put an SRAM down with its lower-left corner at x y
proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-36s %-3s %9.3f %9.3f" [$inst getName] $orientation $x $y]
}

# Pair the wide SRAMs back to back, R0 with its pins to the west and MY with its pins to the east
set north_pairs {{u_jd_ram 0 u_jd_ram 1} {u_mb_ram 0 u_mb_ram 1} {u_mb_ram 2 u_mb_ram 3}}
set south_pairs {{u_jd_ram 2 u_jd_ram 3} {u_mb_ram 4 u_mb_ram 5} {u_mb_ram 6 u_mb_ram 7}}
lassign [size_of [find_macro u_mb_ram 0]] wide_width wide_height
set pair_width [expr {2 * $wide_width}]

# Share the rest of the width out to four equal bands: west ingress, two channels, east egress
set band [snap [expr {($core_width - 3 * $pair_width) / 4}] $site_width]
set north_y [expr {$core_y + [snap [expr {$core_height - $wide_height}] $macro_grid]}]
set south_y $core_y
puts [format "bands of %.3f um between pairs of %.3f um" $band $pair_width]

for {set i 0} {$i < 3} {incr i} {
  set x [expr {$core_x + $band + $i * ($pair_width + $band)}]
  foreach pairs [list $north_pairs $south_pairs] y [list $north_y $south_y] {
    lassign [lindex $pairs $i] west_name west_index east_name east_index
    put [find_macro $west_name $west_index] $x $y R0
    put [find_macro $east_name $east_index] [expr {$x + $wide_width}] $y MY
  }
}

# Stack the tag store and the byte-enable journal on the south journal pair, pins facing two narrow channels
lassign [size_of [find_macro u_tag_ram 0]] tag_width tag_height
lassign [size_of [find_macro u_jb_ram ""]] jb_width jb_height
set tag_channel [snap [expr {($pair_width - 4 * $tag_width - $jb_width) / 2}] $site_width]
set x [expr {$core_x + $band}]
set y [expr {$south_y + $macro_grid * ceil(($wide_height + $row_height) / $macro_grid)}]
put [find_macro u_tag_ram 0] $x $y R0
put [find_macro u_tag_ram 1] [expr {$x + $tag_width}] $y MY
set x [expr {$x + 2 * $tag_width + $tag_channel}]
put [find_macro u_tag_ram 2] $x $y R0
put [find_macro u_tag_ram 3] [expr {$x + $tag_width}] $y MY
set x [expr {$x + 2 * $tag_width + $tag_channel}]
put [find_macro u_jb_ram ""] $x $y R0

# Report the side that each pin edge faces
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set facing [expr {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax] ? "west" : "east"}]
  puts "[$inst getName] pins face $facing"
}

save_stage macros
