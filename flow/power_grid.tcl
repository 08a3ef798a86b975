# ==============================================================================
# power_grid.tcl : rails, straps, macro straps and top mesh
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]
load_design $results_dir/2_1_floorplan.odb

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.192 -pitch $m7_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these straps break the cut spacing rules of V6 and
# V8, so the cuts are spread to a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across each macro. M5 straps over every
# macro column reach them and join the core grid's M6 straps.
# The SRAM grids keep half the row keep-out, so that the core straps still
# reach the rails of the last row beside each macro.
set grid_halo [expr {$macro_halo / 2}]
set sram_halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x28} \
  -orient {R0 R180 MX MY} -halo $sram_halo
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch [expr {$m5_pitch / 2}] -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Channel straps
# ------------------------------------------------------------------------------
# The SRAM grid may not reach over rows, so the rows of a channel between two
# facing macros get M5 only where the core pattern happens to fall, one pair
# off-centre in most way channels. Their rails then carry the channel's current
# up to 4 um to that pair. Each channel gets pairs of its own, spread evenly
# over its rows, and a second pass over the drawn shapes joins them to the rails
# and to M6. A pair that would come within the clearance of a core or SRAM
# strap is left out. The pairs of stacked channels meet and overlap in the
# keep-out between the macros.
proc dbu {value} { ord::microns_to_dbu $value }

set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]

set m5_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend m5_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set channel_wires [dict create]
foreach net {VSS VDD} { dict set channel_wires $net [odb::dbSWire_create [$block findNet $net] ROUTED] }
set half_width [expr {[dbu $m5_width] / 2}]
set pair_step  [dbu [expr {$m5_width + 0.072}]]
set clearance  [dbu $strap_clearance]
set channels 0
set pairs 0
foreach west $macros {
  foreach east $macros {
    set gap    [expr {[$east xMin] - [$west xMax]}]
    set bottom [expr {max([$west yMin], [$east yMin])}]
    set top    [expr {min([$west yMax], [$east yMax])}]
    if {$gap <= 0 || $gap > [dbu $channel_width] || $top <= $bottom} continue

    set row_left  ""
    set row_right ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < [$west xMax] || [$box xMax] > [$east xMin]} continue
      if {[$box yMin] < $bottom || [$box yMax] > $top} continue
      if {$row_left eq "" || [$box xMin] < $row_left} { set row_left [$box xMin] }
      if {$row_right eq "" || [$box xMax] > $row_right} { set row_right [$box xMax] }
    }
    if {$row_left eq ""} continue
    incr channels

    # The straps run on through the keep-out above and below, so that the row
    # between two stacked macros is fed as well.
    set strap_bottom [expr {$bottom - [dbu $macro_halo]}]
    set strap_top    [expr {$top + [dbu $macro_halo]}]

    for {set k 0} {$k < $channel_straps} {incr k} {
      set middle [expr {$row_left + ($row_right - $row_left) * (2 * $k + 1) / (2 * $channel_straps)}]
      set left   [expr {$middle - $pair_step / 2 - $half_width}]
      set right  [expr {$middle + $pair_step / 2 + $half_width}]
      set crowded 0
      foreach box $m5_boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 < $right + $clearance && $x1 > $left - $clearance && $y0 < $strap_top && $y1 > $strap_bottom} {
          set crowded 1
        }
      }
      if {$crowded} continue
      foreach net {VSS VDD} x [list [expr {$middle - $pair_step / 2}] [expr {$middle + $pair_step / 2}]] {
        odb::dbSBox_create [dict get $channel_wires $net] $m5 [expr {$x - $half_width}] $strap_bottom \
          [expr {$x + $half_width}] $strap_top STRIPE
      }
      incr pairs
    }
  }
}
puts "power_grid.tcl: $pairs strap pairs in $channels channels"

pdngen -reset
define_pdn_grid -name channels -existing
add_pdn_connect -grid channels -layers {M2 M5}
add_pdn_connect -grid channels -layers {M5 M6}
pdngen

# ------------------------------------------------------------------------------
# South straps and array straps
# ------------------------------------------------------------------------------
# Where the south band lies far from the VDD bump row, M9 straps of both rails
# at half pitch from the core edge to above that row carry the current down,
# with vias to every M8 strap of their own rail that they cross (revision B's
# first addition, here drawn with the grid).
proc supply_via {net bottom} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $bottom} { return $via }
    }
  }
  error "power_grid.tcl: no via from $bottom on [$net getName]"
}

if {$south_m9_top > 0} {
  set m9 [[ord::get_db_tech] findLayer M9]
  set half_pitch [dbu [expr {$m9_pitch / 2}]]
  set core_area  [$block getCoreArea]
  set south_top  [dbu $south_m9_top]
  set added 0
  foreach net [lmap name {VDD VSS} { $block findNet $name }] {
    set straps {}
    set m8_straps {}
    set via89 [supply_via $net M8]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        switch [[$box getTechLayer] getName] {
          M9 { if {[$box getDY] > [$box getDX]} { lappend straps [list $swire $box] } }
          M8 { if {[$box getDX] > [$box getDY]} { lappend m8_straps $box } }
        }
      }
    }
    foreach strap $straps {
      lassign $strap swire box
      set x1 [expr {[$box xMin] + $half_pitch}]
      set x2 [expr {[$box xMax] + $half_pitch}]
      if {$x2 > [$core_area xMax]} continue
      set y1 [$box yMin]
      odb::dbSBox_create $swire $m9 $x1 $y1 $x2 $south_top [$box getWireShapeType] [$box getDirection]
      set x [expr {($x1 + $x2) / 2}]
      foreach m8 $m8_straps {
        if {[$m8 yMin] < $y1 || [$m8 yMax] > $south_top || [$m8 xMin] > $x1 || [$m8 xMax] < $x2} continue
        odb::dbSBox_create $swire $via89 $x [expr {([$m8 yMin] + [$m8 yMax]) / 2}] STRIPE
      }
      incr added
    }
  }
  puts "power_grid.tcl: $added M9 straps added at half pitch up to y $south_m9_top um"
}

# Each small array draws its current through M4 bars into M5 straps 0.12 um
# wide, which reach a single M6 pair at its middle. Two more M6 pairs across
# each array, near its bottom and top, halve that path (revision B's second
# addition).
if {$array_m6_pairs} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set strap_width [dbu $m6_width]
  set pair_offset [dbu [expr {$m6_width + 0.096}]]
  set edge_inset  [dbu 0.44]
  set reach       [dbu 1.5]
  set spacing     [dbu 0.096]
  set step        [dbu 0.054]
  set array_straps 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
    set macro [$inst getBBox]
    set x1 [expr {[$macro xMin] - $reach}]
    set x2 [$macro xMax]

    # A pair that would meet a core M6 strap moves along the array, one
    # row of sites at a time, until it clears it.
    set m6_boxes {}
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box xMax] < $x1 || [$box xMin] > $x2} continue
          lappend m6_boxes [list [$box yMin] [$box yMax]]
        }
      }
    }
    set pair_height [expr {$pair_offset + $strap_width}]
    set bottoms {}
    foreach wanted [list [expr {[$macro yMin] + $edge_inset}] [expr {[$macro yMax] - 3 * $edge_inset}]] {
      set found ""
      for {set k 0} {$k < 60 && $found eq ""} {incr k} {
        set y [expr {$wanted + ($k % 2 ? 1 : -1) * (($k + 1) / 2) * $step}]
        if {$y < [$macro yMin] || $y + $pair_height > [$macro yMax]} continue
        set clear 1
        foreach box $m6_boxes {
          if {[lindex $box 0] < $y + $pair_height + $spacing && [lindex $box 1] > $y - $spacing} { set clear 0; break }
        }
        if {$clear} { set found $y }
      }
      if {$found eq ""} { error "power_grid.tcl: no room for an M6 pair across [$inst getName]" }
      lappend bottoms $found
    }

    foreach net [lmap name {VSS VDD} { $block findNet $name }] offset [list 0 $pair_offset] {
      set swire [lindex [$net getSWires] 0]
      set via56 [supply_via $net M5]
      set via67 [supply_via $net M6]
      foreach y1 [lmap bottom $bottoms { expr {$bottom + $offset} }] {
        set y2 [expr {$y1 + $strap_width}]
        set y [expr {($y1 + $y2) / 2}]
        odb::dbSBox_create $swire $m6 $x1 $y1 $x2 $y2 STRIPE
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
  puts "power_grid.tcl: $array_straps M6 straps across the small arrays"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_power_grid
