# ==============================================================================
# spare_keepouts.tcl : spare groups moved clear of the keep-outs
# ==============================================================================
# Sourced by global_route.tcl after the last hold repair and before
# legalization. The handshake and the credit counters are placed and sized
# by then, and the macro-input hold buffers are in. A group with a cell
# within 10 um of one of their cells, or in a way-channel row that holds a
# hold buffer, moves whole to the nearest free sites that break neither.

set block [ord::get_db_block]
source [file join [file dirname [info script]] spare_sites.tcl]
set guarded_boxes [spare_guarded_boxes]

# ------------------------------------------------------------------------------
# Hold rows
# ------------------------------------------------------------------------------
# Buffers and delay cells in series behind each SRAM input but the clock
set macro_hold_cells [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach terminal [$macro getITerms] {
    if {![$terminal isInputSignal] || [[$terminal getMTerm] getSigType] eq "CLOCK"} continue
    set net [$terminal getNet]
    while {$net ne "NULL"} {
      set source ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set source [$other getInst] }
      }
      if {$source eq "" || ![regexp {^(HB\d+xp67|BUF)} [[$source getMaster] getName]]} break
      dict set macro_hold_cells [$source getName] $source
      set net [[$source findITerm A] getNet]
    }
  }
}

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
  foreach box $guarded_boxes {
    lassign $box x0 y0 x1 y1
    bar_box [expr {$x0 - $spare_keepout}] [expr {$y0 - $spare_keepout}] [expr {$x1 + $spare_keepout}] \
      [expr {$y1 + $spare_keepout}]
  }
  # A channel row with a hold cell is taken across the channel's width.
  dict for {name cell} $macro_hold_cells {
    lassign [spare_edges $cell] x0 y0 x1 y1
    foreach stretch $stretches {
      lassign $stretch sx0 sx1 sy0 sy1
      if {($x0 + $x1) / 2 > $sx0 && ($x0 + $x1) / 2 < $sx1 && $y0 >= $sy0 && $y0 < $sy1} {
        occupy [lindex [$cell getLocation] 1] [dbu $sx0] [dbu $sx1]
      }
    }
  }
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
    incr moved
    puts [format "spare_keepouts.tcl: %s moved from %.1f %.1f to %.1f %.1f" $group $x $y [um [lindex $placed 2 0]] \
      [um [lindex $placed 2 1]]]
  }
  puts "spare_keepouts.tcl: $moved groups moved"
}
