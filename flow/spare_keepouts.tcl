# ==============================================================================
# spare_keepouts.tcl : spare groups moved clear of the keep-outs
# ==============================================================================
# Sourced by global_route.tcl after the last hold repair and before
# legalization, and by any later step that repairs hold. The handshake and the credit counters are placed and sized
# by then, and the macro-input hold buffers are in. A group with a cell
# within 10 um of one of their cells, or in a way-channel row that holds a
# hold buffer, moves whole to the nearest free sites that break neither.

set block [ord::get_db_block]

# The channel rows stay blocked against hold repair until its last pass,
# which sets spare_last_pass; fill may use them after that.
if {![info exists spare_last_pass]} { set spare_last_pass 0 }
if {$spare_last_pass} {
  set blockages [$block getBlockages]
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  puts "spare_keepouts.tcl: [llength $blockages] blockages of the channel rows removed"
}

source [file join [file dirname [info script]] spare_sites.tcl]
set guarded_boxes [spare_guarded_boxes]

set macro_hold_cells [spare_macro_hold_cells]

# ------------------------------------------------------------------------------
# Groups that break a keep-out
# ------------------------------------------------------------------------------
set spare_groups_found [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d{3})_[a-z0-9_]+$} [$inst getName] -> group]} { dict lappend spare_groups_found $group $inst }
}
set spare_sites_free {}
set breaking {}
set unit [expr {double([$block getDbUnitsPerMicron])}]
dict for {group members} $spare_groups_found {
  set near 0
  foreach inst $members {
    set box [spare_edges $inst]
    foreach other $guarded_boxes {
      if {[spare_box_distance $box $other] < $spare_keepout} { set near 1; break }
    }
    if {$near} break
  }
  set in_hold_row 0
  foreach inst $members {
    lassign [spare_edges $inst] x0 y0 x1 y1
    set row [lindex [$inst getLocation] 1]
    dict for {name cell} $macro_hold_cells {
      if {[lindex [$cell getLocation] 1] != $row} continue
      lassign [spare_edges $cell] hx0 hy0 hx1 hy1
      if {abs(($hx0 + $hx1) / 2 - ($x0 + $x1) / 2) < $channel_width} { set in_hold_row 1; break }
    }
    if {$in_hold_row} break
  }
  if {$near || $in_hold_row} {
    lappend breaking [list $group $members $in_hold_row]
    foreach inst $members { lappend spare_sites_free [$inst getName] }
  }
}
puts "spare_keepouts.tcl: [llength $guarded_boxes] guarded cells, [dict size $macro_hold_cells] macro-input hold cells,\
  [llength $breaking] of [dict size $spare_groups_found] groups break a keep-out"

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------
if {[llength $breaking]} {
  spare_sites_map
  spare_guard $guarded_boxes
  spare_occupy_hold_rows $macro_hold_cells
  set moved 0
  foreach item $breaking {
    lassign $item group members
    set xs {}
    set ys {}
    foreach inst $members {
      lassign [spare_edges $inst] x0 y0 x1 y1
      lappend xs [expr {($x0 + $x1) / 2}]
      lappend ys [expr {($y0 + $y1) / 2}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set x_low ""
    set x_high ""
    foreach stretch $stretches {
      lassign $stretch sx0 sx1 sy0 sy1
      if {$x > $sx0 && $x < $sx1 && $y > $sy0 && $y < $sy1} {
        set x_low [dbu [expr {$sx0 + $macro_halo}]]
        set x_high [dbu [expr {$sx1 - $macro_halo}]]
      }
    }
    set placed {}
    foreach radius {10.0 20.0 30.0} {
      set placed [place_group $x $y $radius $x_low $x_high]
      if {[llength $placed]} break
    }
    if {![llength $placed]} { error [format "spare_keepouts.tcl: no free sites for %s near %.1f %.1f" $group $x $y] }
    foreach {suffix master place} $placed {
      set inst [$block findInst ${group}_$suffix]
      lassign $place px py orient
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation $px $py
      $inst setPlacementStatus FIRM
    }
    if {$x_low ne "" && !$spare_last_pass} {
      foreach row [lsort -integer -unique [lmap {suffix master place} $placed { lindex $place 1 }]] {
        block_row_gaps $row $x_low $x_high
      }
    }
    incr moved
    puts [format "spare_keepouts.tcl: %s moved from %.1f %.1f to %.1f %.1f" $group $x $y [um [lindex $placed 2 0]] \
      [um [lindex $placed 2 1]]]
  }
  puts "spare_keepouts.tcl: $moved groups moved"
}

# Scan enable nets that repair split by place
source [file join [file dirname [info script]] spare_nets.tcl]
puts "spare_keepouts.tcl: [spare_share_nets SE] spare flops moved to the scan enable net of a register"
