# ==============================================================================
# region_table.tcl : placed cell area and density by floorplan region
# ==============================================================================
# REGION_DB is a placed database; REGIONS lists name x0 y0 x1 y1 (um), the
# first region that holds a cell's centre counts it. Each row gives the
# region's area, the macro area inside it, the standard cell area (taps
# apart) and the density over the area left to cells. A cell that no region
# holds stops the script, so that the table accounts for every cell.
source [file join [file dirname [info script]] .. flow settings.tcl]

set database [flow_env REGION_DB]
set regions  [flow_env REGIONS]
set output   [flow_env REGION_OUT]
read_db $database
set block [ord::get_db_block]
if {[llength $regions] % 5 != 0} { error "region_table.tcl: REGIONS is not a list of name x0 y0 x1 y1" }
proc um {value} { ord::dbu_to_microns $value }
proc overlap {a0 a1 b0 b1} { expr {max(0.0, min($a1, $b1) - max($a0, $b0))} }

set names {}
foreach {name x0 y0 x1 y1} $regions {
  lappend names $name
  set box($name) [list $x0 $y0 $x1 $y1]
  set cells($name) 0.0
  set taps($name) 0.0
  set count($name) 0
  set macros($name) 0.0
}
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  lassign [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]] ix0 iy0 ix1 iy1
  if {[$master isBlock]} {
    foreach name $names {
      lassign $box($name) x0 y0 x1 y1
      set macros($name) [expr {$macros($name) + [overlap $ix0 $ix1 $x0 $x1] * [overlap $iy0 $iy1 $y0 $y1]}]
    }
    continue
  }
  if {[$master getType] ne "CORE" && ![string match CORE* [$master getType]]} continue
  set cx [expr {($ix0 + $ix1) / 2}]
  set cy [expr {($iy0 + $iy1) / 2}]
  set area [expr {($ix1 - $ix0) * ($iy1 - $iy0)}]
  set found ""
  foreach name $names {
    lassign $box($name) x0 y0 x1 y1
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} { set found $name; break }
  }
  if {$found eq ""} { incr outside; continue }
  if {[string match TAPCELL* [$master getName]]} {
    set taps($found) [expr {$taps($found) + $area}]
  } else {
    set cells($found) [expr {$cells($found) + $area}]
    incr count($found)
  }
}
if {$outside} { error "region_table.tcl: $outside cells lie in no region of REGIONS" }

set stream [open $output w]
puts $stream "region\tx0\ty0\tx1\ty1\tarea_um2\tmacro_um2\tcells\tcell_um2\ttap_um2\tdensity_pct"
foreach name $names {
  lassign $box($name) x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set free [expr {$area - $macros($name)}]
  set density [expr {$free > 0 ? 100.0 * ($cells($name) + $taps($name)) / $free : 0.0}]
  puts $stream [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.1f\t%.1f\t%d\t%.1f\t%.1f\t%.1f" $name $x0 $y0 $x1 $y1 $area \
    $macros($name) $count($name) $cells($name) $taps($name) $density]
}
close $stream
puts "region_table.tcl: [llength $names] regions written to $output"
