# ==============================================================================
# floorplan.tcl : L outline, macros, pins, regions and taps
# ==============================================================================
source [file join [file dirname [info script]] settings.tcl]
load_design [flow_env SYNTH_NETLIST]

# ------------------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------------------
set m $core_margin
if {$notch_width > 0 && $notch_height > 0} {
  set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
  set core [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$notch_y - $m}] \
                 [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$die_height - $m}] \
                 $m [expr {$die_height - $m}]]
} else {
  # A rectangle without a notch
  set outline [list 0 0 $die_width $die_height]
  set core [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
}
initialize_floorplan -die_area $outline -core_area $core -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# A way slice is the tag array (MY, pins east) and the data array (R0, pins
# west) facing one channel. Way w of a bank sits in row w/2 and column w%2.
set block [ord::get_db_block]
set sram_width  16.72
set slice_width [expr {2 * $sram_width + $channel_width}]
set replacement_width 14.63
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {u_lookup_pipe_(\d)\.u_(tag|data)_way_(\d)\.u_macro$} $name -> bank kind way]} {
    set x [expr {[lindex $bank_x $bank] + ($way % 2) * $slice_width}]
    set y [lindex $slice_rows_y [expr {$way / 2}]]
    if {$kind eq "tag"} {
      set orientation MY
    } else {
      set x [expr {$x + $sram_width + $channel_width}]
      set orientation R0
    }
  } elseif {[regexp {u_lookup_pipe_(\d)\.u_context\.u_macro$} $name -> bank]} {
    # A context array turned a quarter has its pins inside the M4 obstruction
    # along a horizontal edge, where the router can't reach them cleanly, so
    # both stand upright in the east leg, pins west, facing an 8 um channel.
    set x [lindex $context_x $bank]
    set y [lindex $context_y [expr {min($bank, [llength $context_y] - 1)}]]
    set orientation R0
  } elseif {[regexp {u_replacement_(\d)\.u_state\.u_macro$} $name -> bank]} {
    set bank_middle [expr {[lindex $bank_x $bank] + $slice_width}]
    set x [expr {$bank_middle - $replacement_width / 2}]
    set y $replacement_y
    set orientation R0
  } else {
    error "floorplan.tcl: no rule places macro $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  incr placed
}
puts "floorplan.tcl: $placed macros placed"

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "${name}\[$i\]" }
  return $bits
}

# Request handshake and bank select bits at the middle of the south edge
set middle_pins {}
for {set p 0} {$p < 4} {incr p} {
  lappend middle_pins "req_valid\[$p\]" "req_page\[[expr {$p * 36}]\]" "req_ready\[$p\]"
}
set x [expr {$request_middle_x - ([llength $middle_pins] - 1) * $middle_pin_pitch / 2}]
foreach pin $middle_pins {
  place_pin -pin_name $pin -layer $pin_layer_horizontal_edge -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $middle_pin_pitch}]
}

# Response ports 0 and 1 on the notch's south edge, 2 and 3 on its west edge.
# The router treats the notch as an obstruction, and a pin that touches it
# breaks the end-of-line rule, so each pin is set on its track a little
# inside the edge.
proc response_pins {port} {
  set pins [list "rsp_valid\[$port\]" "rsp_ready\[$port\]"]
  foreach {bus width} {rsp_tag 8 rsp_ppage 40 rsp_status 2} {
    for {set i 0} {$i < $width} {incr i} { lappend pins "${bus}\[[expr {$port * $width + $i}]\]" }
  }
  return $pins
}

proc on_track {value} {
  expr {$::pin_track_offset + round(($value - $::pin_track_offset) / $::pin_track_pitch) * $::pin_track_pitch}
}

if {$response_edge eq "notch"} {
  set inset [expr {$notch_pin_inset + $pin_depth / 2}]
  set south_pins [concat [response_pins 0] [response_pins 1]]
  set pitch [expr {($notch_width - 2.0) / [llength $south_pins]}]
  set x [expr {$notch_x + 1.0 + $pitch / 2}]
  foreach pin $south_pins {
    place_pin -pin_name $pin -layer $pin_layer_horizontal_edge -location [list [on_track $x] [expr {$notch_y - $inset}]]
    set x [expr {$x + $pitch}]
  }
  set west_pins [concat [response_pins 2] [response_pins 3]]
  set pitch [expr {($notch_height - 2.0) / [llength $west_pins]}]
  set y [expr {$notch_y + 1.0 + $pitch / 2}]
  foreach pin $west_pins {
    place_pin -pin_name $pin -layer $pin_layer_vertical_edge -location [list [expr {$notch_x - $inset}] [on_track $y]]
    set y [expr {$y + $pitch}]
  }
} elseif {$response_edge eq "east"} {
  # All four response ports over the east edge, placed by the pin placer
  # toward their cells
  set east_pins [concat [response_pins 0] [response_pins 1] [response_pins 2] [response_pins 3]]
  set_io_pin_constraint -pin_names $east_pins -region right:[join $response_pin_span -]
} else {
  error "floorplan.tcl: response_edge $response_edge is neither notch nor east"
}

# The rest by edge
set north_pins [port_names {clk ctl_clk_en rst_n ctl_rst_n test_mode scan_en scan_in* scan_out* csr_*}]
set_io_pin_constraint -pin_names $north_pins -region top:2-[expr {$notch_x - 2}]
set_io_pin_constraint -pin_names [port_names {mem_*}] -region left:[join $memory_pin_span -]
set request_pins [port_names {req_*}]
set_io_pin_constraint -pin_names [lmap pin $request_pins { if {$pin in $middle_pins} continue; set pin }] \
  -region bottom:2-[expr {$die_width - 2}]
place_pins -hor_layers $pin_layer_vertical_edge -ver_layers $pin_layer_horizontal_edge -corner_avoidance 2

# A grade in revision A's slot takes every pin from revision A's table, since
# the pin placer spreads them by the netlist, which the grade changes.
if {$pin_table ne ""} {
  set stream [open $pin_table]
  set moved 0
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string match pin\t* $line]} continue
    lassign [split $line \t] name layer x0 y0 x1 y1 status
    set terminal [$block findBTerm $name]
    if {$terminal eq "NULL"} { error "floorplan.tcl: pin $name of $pin_table is not a port" }
    foreach pin [$terminal getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $terminal]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    # The database calls the DEF's FIXED firm.
    $pin setPlacementStatus [string map {FIXED FIRM} $status]
    incr moved
  }
  close $stream
  set signal_pins 0
  foreach terminal [$block getBTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {$moved != $signal_pins} { error "floorplan.tcl: $moved pins in $pin_table, $signal_pins signal ports" }
  puts "floorplan.tcl: $moved pins placed as $pin_table gives them"
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# The revision B strip holds only the request port buffers. An exclusive
# region keeps all other cells out of it, so that revision B moves only these.
proc make_region {name type box} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  return [odb::dbGroup_create $region $name]
}

if {$strip_region} {
  set strip_group [make_region revision_b_strip EXCLUSIVE \
    [list $core_margin $core_margin [expr {$die_width - $core_margin}] $strip_top]]
  set request_buffers 0
  foreach port [$block getBTerms] {
    if {[lsearch -glob $request_ports [regsub {\[.*} [$port getName] ""]] < 0} continue
    foreach terminal [[$port getNet] getITerms] {
      set inst [$terminal getInst]
      if {[string match "input*" [$inst getName]] || [string match "output*" [$inst getName]]} {
        $strip_group addInst $inst
        incr request_buffers
      }
    }
  }
  puts "floorplan.tcl: $request_buffers request port buffers in the revision B strip"
}

# The request handshake's gates, from req_valid and the bank select bits to
# req_ready, stand beside their pins when the grade gives them a box. Left to
# the placer, they followed the bank arbiter 60 um east (first run of the
# 1.25 GHz grade).
if {[llength $handshake_box]} {
  set handshake_group [make_region request_handshake INCLUSIVE $handshake_box]
  set reached [dict create]
  foreach cell [get_fanout -from [get_ports {req_valid[*] req_page[0] req_page[36] req_page[72] req_page[108]}] \
                  -only_cells -flat] {
    dict set reached [get_full_name $cell] 1
  }
  set handshake_cells 0
  foreach cell [get_fanin -to [get_ports {req_ready[*]}] -only_cells -flat] {
    set name [get_full_name $cell]
    if {$name eq "" || ![dict exists $reached $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "floorplan.tcl: handshake cell $name is not in the database" }
    if {[[$inst getMaster] isSequential] || [$inst getGroup] ne "NULL"} continue
    $handshake_group addInst $inst
    incr handshake_cells
  }
  puts "floorplan.tcl: $handshake_cells handshake cells beside the request pins"
}

# The walkers, the miss handler and the read port stay on the west
set walker_group [make_region walker_strip INCLUSIVE \
  [list $core_margin $strip_top $walker_right $north_band_y]]
set walker_cells 0
foreach inst [$block getInsts] {
  foreach pattern $walker_patterns {
    if {[string match $pattern [$inst getName]]} {
      $walker_group addInst $inst
      incr walker_cells
      break
    }
  }
}
puts "floorplan.tcl: $walker_cells walker registers in the walker strip"
grow_walker_strip

# ------------------------------------------------------------------------------
# Taps and keep-outs
# ------------------------------------------------------------------------------
# Row pieces left between macro halos that are too small for a strap to reach
# are dropped.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_height 2.0 -row_min_width 4.0

# The way channels keep room for the spare groups, which come in after
# placement (flow/spares.tcl).
if {$spare_groups} {
  source [file join [file dirname [info script]] spare_sites.tcl]
  set reserved 0
  foreach stretch $stretches {
    lassign $stretch x0 x1
    foreach target [spare_channel_targets $stretch] {
      foreach row [dict keys $row_segments] {
        if {[um $row] < $target - 0.6 || [um $row] > $target + 0.6} continue
        block_row_gaps $row [dbu [expr {$x0 + $macro_halo}]] [dbu [expr {$x1 - $macro_halo}]]
      }
      incr reserved
    }
  }
  puts "floorplan.tcl: room kept for $reserved spare groups in the way channels"
}

save_stage 2_1_floorplan
