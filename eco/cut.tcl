# ==============================================================================
# cut.tcl : revision B outline cut from revision A's routed layout
# ==============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]
load_design [flow_env REVISION_A_DB]
constrain_behind_tree
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cut lines
# ------------------------------------------------------------------------------
# The die loses the revision B strip. The core starts on the first row
# boundary at least one revision A core margin above the new edge, so that
# every kept row stays where it was.
set row_height  0.27
set die_bottom  $strip_top
set core_bottom [expr {$core_margin + ceil($die_bottom / $row_height) * $row_height}]
set die_cut     [ord::microns_to_dbu $die_bottom]
set core_cut    [ord::microns_to_dbu $core_bottom]
set shift       $die_cut
set room_height [flow_env ROOM_HEIGHT 5.4]
# Above the first VSS bump row left to revision B, whose pads span y 64.5 to 80.5
set south_strap_top 85.0
# Grid shapes end half a rail below the core edge, as pdngen ended them in
# revision A.
set grid_cut    [expr {$core_cut - [ord::microns_to_dbu $rail_width] / 2}]
puts "cut.tcl: die from y $die_bottom um, core from y $core_bottom um"

# ------------------------------------------------------------------------------
# Outline, rows and tracks
# ------------------------------------------------------------------------------
# The floorplan command drops the rows and tracks, so the kept rows and the
# track patterns are written back exactly as revision A had them.
set kept_rows {}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < $core_cut} continue
  lappend kept_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
    [$row getDirection] [$row getSiteCount] [$row getSpacing]]
}
set track_patterns {}
foreach grid [$block getTrackGrids] {
  set patterns {}
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} { lappend patterns [list X {*}[$grid getGridPatternX $i]] }
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} { lappend patterns [list Y {*}[$grid getGridPatternY $i]] }
  lappend track_patterns [$grid getTechLayer] $patterns
}

set m $core_margin
initialize_floorplan -site $site_name \
  -die_area [list 0 $die_bottom $die_width $die_bottom $die_width $notch_y $notch_x $notch_y \
                  $notch_x $die_height 0 $die_height] \
  -core_area [list $m $core_bottom [expr {$die_width - $m}] $core_bottom [expr {$die_width - $m}] \
                   [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$notch_y - $m}] \
                   [expr {$notch_x - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]

foreach row [$block getRows] { odb::dbRow_destroy $row }
foreach row $kept_rows {
  lassign $row name site x y orient direction count spacing
  odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
}
puts "cut.tcl: [llength $kept_rows] rows kept"

foreach grid [$block getTrackGrids] { odb::dbTrackGrid_destroy $grid }
foreach {layer patterns} $track_patterns {
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach pattern $patterns {
    lassign $pattern axis origin count step
    if {$axis eq "X"} {
      $grid addGridPatternX $origin $count $step
    } else {
      set skipped [expr {max(0, ($die_cut - $origin + $step - 1) / $step)}]
      $grid addGridPatternY [expr {$origin + $skipped * $step}] [expr {$count - $skipped}] $step
    }
  }
}

# ------------------------------------------------------------------------------
# Strip region, taps and fill
# ------------------------------------------------------------------------------
set strip_group [$block findGroup revision_b_strip]
set strip_region [$strip_group getRegion]
foreach inst [$strip_group getInsts] { $strip_group removeInst $inst }
odb::dbGroup_destroy $strip_group
odb::dbRegion_destroy $strip_region

# Fill comes back at the end, on the same sites where nothing changed.
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] || ([regexp {^TAPCELL} $master] && [[$inst getBBox] yMin] < $core_cut)} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "cut.tcl: $removed fill, decap and strip tap cells removed"

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Shapes of the strip's rows go. Vertical straps that ran into the strip are
# cut back to the new core edge, and horizontal straps that crossed the cut
# go with their vias.
set trimmed 0
set deleted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMax] > $grid_cut && [$box yMin] >= $grid_cut} continue
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        if {$middle < $grid_cut} { odb::dbSBox_destroy $box; incr deleted }
        continue
      }
      if {[$box getDY] > [$box getDX] && [$box yMax] > $grid_cut} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $grid_cut [$box xMax] [$box yMax] \
          [$box getWireShapeType] [$box getDirection]
        odb::dbSBox_destroy $box
        incr trimmed
      } elseif {$middle < $grid_cut || [$box yMax] <= $grid_cut} {
        odb::dbSBox_destroy $box
        incr deleted
      }
    }
  }
}

# The supply pins lie on the M9 straps and are cut back with them.
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    set boxes {}
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {$y2 <= $grid_cut} continue
      if {$y1 < $grid_cut} { set y1 $grid_cut; incr trimmed }
      odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    }
    $pin setPlacementStatus $status
  }
}
puts "cut.tcl: grid shapes: $trimmed straps and supply pins cut back, $deleted shapes removed"

# The VSS bump row at y 22.5 straddles the new edge and belongs to the
# neighbour, so the south band is fed from the row at y 72.5. M9 straps of
# both rails at half pitch from the core edge to above that row carry the
# current down, with vias to every M8 strap of their own rail.
set m9 [[ord::get_db_tech] findLayer M9]
set half_pitch [ord::microns_to_dbu [expr {$m9_pitch / 2}]]
set extra_top  [ord::microns_to_dbu $south_strap_top]
set core_right [[$block getCoreArea] xMax]
set added 0
foreach net [lmap name {VDD VSS} { $block findNet $name }] {
  set straps {}
  set m8_straps {}
  set via_master NULL
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "M9"} { set via_master $via }
        continue
      }
      switch [[$box getTechLayer] getName] {
        M9 { if {[$box getDY] > [$box getDX]} { lappend straps [list $swire $box] } }
        M8 { if {[$box getDX] > [$box getDY]} { lappend m8_straps $box } }
      }
    }
  }
  if {$via_master eq "NULL"} { error "cut.tcl: no M8 to M9 via on [$net getName]" }
  foreach strap $straps {
    lassign $strap swire box
    set x1 [expr {[$box xMin] + $half_pitch}]
    set x2 [expr {[$box xMax] + $half_pitch}]
    if {$x2 > $core_right} continue
    odb::dbSBox_create $swire $m9 $x1 $grid_cut $x2 $extra_top [$box getWireShapeType] [$box getDirection]
    set x [expr {($x1 + $x2) / 2}]
    foreach m8 $m8_straps {
      if {[$m8 yMin] < $grid_cut || [$m8 yMax] > $extra_top || [$m8 xMin] > $x1 || [$m8 xMax] < $x2} continue
      odb::dbSBox_create $swire $via_master $x [expr {([$m8 yMin] + [$m8 yMax]) / 2}] STRIPE
    }
    incr added
  }
}
puts "cut.tcl: $added M9 straps added at half pitch up to y $south_strap_top um"

# Each replacement array draws about 5 mA through its M4 bars into M5 straps
# 0.12 um wide, which reach a single M6 strap pair at its middle. Two more M6
# pairs across each array, near its bottom and top, halve that path. Signal
# wires in their way are routed again below.
proc block_via {net bottom} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $bottom} { return $via }
    }
  }
  error "cut.tcl: no via from $bottom on [$net getName]"
}

set m6 [[ord::get_db_tech] findLayer M6]
set strap_width [ord::microns_to_dbu $m6_width]
set pair_offset [ord::microns_to_dbu [expr {$m6_width + 0.096}]]
set edge_inset  [ord::microns_to_dbu 0.44]
set reach       [ord::microns_to_dbu 1.5]
set new_metal {}
set array_straps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
  set macro [$inst getBBox]
  foreach net [lmap name {VSS VDD} { $block findNet $name }] offset [list 0 $pair_offset] {
    set swire [lindex [$net getSWires] 0]
    set via56 [block_via $net M5]
    set via67 [block_via $net M6]
    set x1 [expr {[$macro xMin] - $reach}]
    set x2 [$macro xMax]
    foreach y1 [list [expr {[$macro yMin] + $edge_inset + $offset}] [expr {[$macro yMax] - 3 * $edge_inset + $offset}]] {
      set y2 [expr {$y1 + $strap_width}]
      set y [expr {($y1 + $y2) / 2}]
      odb::dbSBox_create $swire $m6 $x1 $y1 $x2 $y2 STRIPE
      lappend new_metal [list $x1 $y1 $x2 $y2]
      foreach other_swire [$net getSWires] {
        foreach box [$other_swire getWires] {
          if {[$box isVia] || [$box yMin] > $y1 || [$box yMax] < $y2 || [$box xMin] < $x1 || [$box xMax] > $x2} continue
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          switch [[$box getTechLayer] getName] {
            M5 { odb::dbSBox_create $swire $via56 $x $y STRIPE }
            M7 { odb::dbSBox_create $swire $via67 $x $y STRIPE }
          }
        }
      }
      incr array_straps
    }
  }
}
puts "cut.tcl: $array_straps M6 straps across the replacement arrays"

# ------------------------------------------------------------------------------
# South pins
# ------------------------------------------------------------------------------
# Each pin on the south edge moves north with the edge, keeping its x, layer
# and shape, so the order along the edge is unchanged.
set moved_pins 0
set touched_nets {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set pins [$port getBPins]
  set boxes {}
  foreach pin $pins {
    foreach box [$pin getBoxes] { lappend boxes [list [$pin getPlacementStatus] [$box getTechLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  if {[llength $boxes] == 0 || [lindex $boxes 0 3] >= $die_cut} continue
  foreach pin $pins { odb::dbBPin_destroy $pin }
  foreach box $boxes {
    lassign $box status layer x1 y1 x2 y2
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]
    $pin setPlacementStatus $status
  }
  lappend touched_nets [$port getNet]
  incr moved_pins
}
puts "cut.tcl: $moved_pins south pins moved north by $die_bottom um"

# ------------------------------------------------------------------------------
# Cells below the cut
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The request port buffers go to the first kept row, beside their pins as
# they stood in revision A. Cells in the rows between the strip and the new
# core edge move up by those rows, and the cells of the first kept rows are
# free to make room, so that the band keeps its order. Every other cell is
# locked, so the legalizer moves only these.
set rows_lost [expr {$core_cut - $die_cut - ($core_cut - $die_cut) % [ord::microns_to_dbu $row_height]}]
proc drives_clock {inst} {
  foreach terminal [$inst getITerms] {
    if {[$terminal isOutputSignal] && [$terminal getNet] ne "NULL" && [[$terminal getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
set room_top  [expr {$core_cut + [ord::microns_to_dbu $room_height]}]
set moved_cells {}
set free_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set bottom [[$inst getBBox] yMin]
  if {$bottom >= $room_top || [$master getName] eq $tap_cell} continue
  if {$bottom >= $core_cut && [drives_clock $inst]} continue
  lassign [$inst getLocation] x y
  set start([$inst getName]) [list $x $y]
  if {$y < $die_cut} {
    $inst setLocation $x $core_cut
    lappend moved_cells $inst
  } elseif {$y < $core_cut} {
    $inst setLocation $x [expr {$y + $rows_lost}]
    lappend moved_cells $inst
  } else {
    lappend free_cells $inst
  }
  set moving([$inst getName]) 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [info exists moving([$inst getName])]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
improve_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set moved_count 0
foreach inst [concat $moved_cells $free_cells] {
  if {[$inst getLocation] ne $start([$inst getName])} { incr moved_count }
}
puts "cut.tcl: [llength $moved_cells] cells below the cut, $moved_count cells moved in all"

# Largest moves from the revision A place
set moves {}
foreach inst [concat $moved_cells $free_cells] {
  lassign $start([$inst getName]) x y
  lassign [$inst getLocation] new_x new_y
  lappend moves [list [$inst getName] [expr {[ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]}]]
}
foreach move [lrange [lsort -real -decreasing -index 1 $moves] 0 19] { puts [format "cut.tcl: moved %-50s %6.2f um" {*}$move] }

# ------------------------------------------------------------------------------
# Wires to route again
# ------------------------------------------------------------------------------
foreach inst [concat $moved_cells $free_cells] {
  if {[$inst getLocation] eq $start([$inst getName])} continue
  foreach terminal [$inst getITerms] {
    set net [$terminal getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched_nets $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {[$box yMin] < $core_cut} { lappend touched_nets $net; continue }
  foreach metal $new_metal {
    lassign $metal x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} { lappend touched_nets $net; break }
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "cut.tcl: [llength $touched_nets] nets to route again"

global_connect
global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage 5_1_global_route
