# ==============================================================================
# spares.tcl : spare cell groups placed before the clock tree
# ==============================================================================
# Sourced by place.tcl after legalization when the grade sets spare_groups.
# The groups are those of release 1.2: one of each cell of spare_cells, in
# every stretch of a way channel at most 30 um apart and on a 20 um grid over
# the rest of the core, in free sites. Placed as obstacles from the
# floorplan on, they lengthened the placement's wires by 4% and cost 110 ps
# at global routing (1.25 GHz grade), so they come in once the logic stands.

source [file join [file dirname [info script]] spare_sites.tcl]

# Reach of the handshake and the credit counters
set guarded_boxes [spare_guarded_boxes]
spare_guard $guarded_boxes

# Every input is held low by the group's tie cell. Clock, scan enable and the
# chain links of the flops are made below.
set groups {}
proc commit_group {placed channel} {
  set name [format spare_%03d [llength $::groups]]
  set tie [odb::dbNet_create $::block ${name}_tie]
  foreach {suffix master place} $placed {
    set inst [odb::dbInst_create $::block $master ${name}_$suffix]
    lassign $place px py orient
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    foreach terminal [$inst getITerms] {
      set pin [[$terminal getMTerm] getName]
      if {$suffix eq "tielo" && $pin eq "L"} { $terminal connect $tie; continue }
      if {![$terminal isInputSignal] || $pin in {CLK SE SI}} continue
      $terminal connect $tie
    }
    if {$suffix ne "flop"} { $inst setDoNotTouch 1 }
    set walker [$::block findGroup walker_strip]
    set box [$inst getBBox]
    if {$walker ne "NULL" && [$box xMax] <= $::walker_edge && [um [$box yMin]] >= $::strip_top
        && [um [$box yMax]] <= $::north_band_y} {
      $walker addInst $inst
    }
  }
  $tie setDoNotTouch 1
  lappend ::groups [list $name $channel $placed]
}

# ------------------------------------------------------------------------------
# Way channels
# ------------------------------------------------------------------------------
# Rows that a group holds in a way channel are blocked over the channel's
# width, so hold repair puts no macro-input buffer beside a spare.
proc commit_channel_group {placed x_low x_high} {
  commit_group $placed 1
  foreach row [lsort -integer -unique [lmap {suffix master place} $placed { lindex $place 1 }]] {
    block_row_gaps $row $x_low $x_high
    incr ::blocked_rows
  }
}

# Groups walk along each stretch: the next one stands as far on as it can
# within the pitch less 4 um, for the room that later keep-out moves take,
# or else within the pitch. Where no place is left within the pitch, the
# group before goes as far on as the pitch allows and the walk goes on from
# it. Credit-counter logic in a channel barred 20 um of it and pushed evenly
# spaced groups 30.2 um apart (1.25 GHz grade). The places that the
# floorplan kept free are tried first.
proc channel_step {from aims xc x_low x_high targets} {
  foreach aim $aims {
    set reserved [lmap target $targets { expr {$target > $from + 2.0 && $target <= $from + $aim - 1.0 ? $target : [continue]} }]
    foreach target [concat [lsort -real -decreasing $reserved] \
                      [lmap step {1 3 5 7 9 11 13 15 17 19 21} { expr {$from + $aim - $step} }]] {
      if {$target <= $from + 2.0} continue
      set placed [place_group $xc $target 2.0 $x_low $x_high]
      if {![llength $placed]} continue
      set centre [group_centre_y $placed]
      if {$centre > $from + 0.5 && $centre <= $from + $aim} { return $placed }
      unplace_group $placed
    }
  }
  return {}
}

foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
if {$spare_reserved_free} {
  spare_sites_map
  spare_guard $guarded_boxes
}
set blocked_rows 0
foreach stretch $stretches {
  lassign $stretch x0 x1 y0 y1
  set xc [expr {($x0 + $x1) / 2}]
  set x_low [dbu [expr {$x0 + $macro_halo}]]
  set x_high [dbu [expr {$x1 - $macro_halo}]]
  set targets [spare_channel_targets $stretch]
  set walk {}
  set backed 0
  set aims [list [expr {$spare_channel_pitch - 4.0}] $spare_channel_pitch]
  while {1} {
    set last [expr {[llength $walk] ? [group_centre_y [lindex $walk end]] : $y0}]
    if {$y1 - $last <= $spare_channel_pitch - 4.0} break
    set placed [channel_step $last $aims $xc $x_low $x_high $targets]
    if {[llength $placed]} {
      lappend walk $placed
      set aims [list [expr {$spare_channel_pitch - 4.0}] $spare_channel_pitch]
      continue
    }
    if {![llength $walk] || [incr backed] > 4} {
      error [format "spares.tcl: no room for a group within %.0f um of y %.1f in the channel at x %.1f" \
        $spare_channel_pitch $last $x0]
    }
    unplace_group [lindex $walk end]
    set walk [lrange $walk 0 end-1]
    set aims [list $spare_channel_pitch]
  }
  foreach placed $walk { commit_channel_group $placed $x_low $x_high }
}
puts "spares.tcl: [llength $stretches] channel stretches, [llength $groups] groups in them, $blocked_rows rows blocked"

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# A point on a macro or in a channel is skipped; one that is barred takes the
# nearest room within 10 um, or none. A point with no register within 25 um
# is skipped too: its flop would take a clock leaf of its own, and moved to
# the nearest register's leaf it put 79 ps of slew there (1.25 GHz grade).
set register_bins [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend register_bins "[expr {int([um $x]) / 10}],[expr {int([um $y]) / 10}]" [list [um $x] [um $y]]
}
proc register_within {x y reach} {
  for {set i [expr {int(($x - $reach) / 10)}]} {$i <= int(($x + $reach) / 10)} {incr i} {
    for {set j [expr {int(($y - $reach) / 10)}]} {$j <= int(($y + $reach) / 10)} {incr j} {
      if {![dict exists $::register_bins "$i,$j"]} continue
      foreach point [dict get $::register_bins "$i,$j"] {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} { return 1 }
      }
    }
  }
  return 0
}
set lonely 0
set core [$block getCoreArea]
for {set y [expr {$spare_grid_pitch / 2}]} {$y < [um [$core yMax]]} {set y [expr {$y + $spare_grid_pitch}]} {
  for {set x [expr {$spare_grid_pitch / 2}]} {$x < [um [$core xMax]]} {set x [expr {$x + $spare_grid_pitch}]} {
    if {$y < [um [$core yMin]] || $y < $strip_top || $x < [um [$core xMin]]} continue
    if {$x > $notch_x && $y > $notch_y} continue
    set on_macro 0
    foreach box $macro_boxes {
      if {[dbu $x] > [lindex $box 0] && [dbu $x] < [lindex $box 2] && [dbu $y] > [lindex $box 1] && [dbu $y] < [lindex $box 3]} {
        set on_macro 1
      }
    }
    if {$on_macro} continue
    set in_channel 0
    foreach stretch $stretches {
      lassign $stretch x0 x1 y0 y1
      if {$x > $x0 - $macro_halo && $x < $x1 + $macro_halo && $y > $y0 && $y < $y1} { set in_channel 1 }
    }
    if {$in_channel} continue
    if {![register_within $x $y $spare_register_reach]} {
      incr lonely
      continue
    }
    set placed [place_group $x $y 10.0]
    if {![llength $placed]} {
      puts [format "spares.tcl: no room for a group at %.1f %.1f" $x $y]
      continue
    }
    commit_group $placed 0
  }
}

set spare_area 0.0
foreach group $groups {
  foreach {suffix master place} [lindex $group 2] {
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "spares.tcl: %d groups placed, %.2f um2, %d grid points with no register near" [llength $groups] \
  $spare_area $lonely]
if {[llength $groups] < $spare_groups_min} {
  error "spares.tcl: [llength $groups] groups, $spare_groups_min wanted"
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# Each spare flop takes the clock of the register nearest to it, so that the
# tree builder finds it a leaf among registers. A core flop in the north band
# took a leaf of its own among the control registers, and moving it to a
# core leaf 82 um away put 79 ps of slew on that leaf (1.25 GHz grade).
proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc spare_distance {a b} {
  lassign [spare_centre $a] ax ay
  lassign [spare_centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set control_gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_divider.* [$inst getName]]} {
    set control_gate $inst
  }
}
if {$control_gate eq ""} { error "spares.tcl: no clock gate in u_clock_divider" }
# Nets of the control clock, through any buffers that repair put on it
set control_nets [dict create]
set queue [list [[$control_gate findITerm GCLK] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $control_nets [$net getName]]} continue
  dict set control_nets [$net getName] 1
  foreach terminal [$net getITerms] {
    set inst [$terminal getInst]
    if {[$terminal isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}

set spare_flops [lmap group $groups { $block findInst [lindex $group 0]_flop }]
set registers {}
foreach register [$block getInsts] {
  if {[string match SDFH* [[$register getMaster] getName]] && ![string match spare_* [$register getName]]} {
    lappend registers $register
  }
}
set domain [dict create]
set clock_of [dict create]
foreach flop $spare_flops {
  set best ""
  foreach register $registers {
    set reach [spare_distance $flop $register]
    if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $register] }
  }
  set net [[[lindex $best 1] findITerm CLK] getNet]
  dict set clock_of [$flop getName] $net
  dict set domain [$flop getName] [expr {[dict exists $control_nets [$net getName]] ? "control" : "core"}]
}

# Each control register also marks the spare flop nearest to it, which then
# takes the control clock of that register, so that control registers away
# from the north band find a control spare flop too.
foreach register $registers {
  set net [[$register findITerm CLK] getNet]
  if {$net eq "NULL" || ![dict exists $control_nets [$net getName]]} continue
  set best ""
  foreach flop $spare_flops {
    set reach [spare_distance $flop $register]
    if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $flop] }
  }
  set flop [lindex $best 1]
  if {[dict get $domain [$flop getName]] eq "control"} continue
  dict set domain [$flop getName] control
  dict set clock_of [$flop getName] $net
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Chains are read from scan_in through the SI links that scan_stitch.tcl
# made. Each spare flop goes into the link that the detour costs least, in a
# chain with room, so that the chains stay within one flop of each other.
set si_load [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL"} { dict set si_load [$net getName] $inst }
}
# The flop behind a link net, through the buffers that repair may have put
# on a link or on a flop output that also feeds logic
proc chain_successor {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {[dict exists $::si_load [$net getName]]} { return [dict get $::si_load [$net getName]] }
      foreach terminal [$net getITerms] {
        if {[$terminal isInputSignal] && [string match BUF* [[[$terminal getInst] getMaster] getName]]} {
          set output [[[$terminal getInst] findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next_nets $output }
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

set links {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set count 0
  while {[set next [chain_successor $net]] ne ""} {
    if {$previous ne ""} { lappend links [list $chain $previous $next] }
    set previous $next
    set net [[$next findITerm QN] getNet]
    incr count
  }
  lappend lengths $count
}
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $spare_flops]}]
set room {}
set extra [expr {$total % $scan_chain_count}]
foreach chain [lsort -integer -decreasing -indices $lengths] {
  dict set room $chain [expr {$total / $scan_chain_count + ($extra > 0 ? 1 : 0) - [lindex $lengths $chain]}]
  incr extra -1
}

# Cheapest link of each chain for each flop. A control flop may stand
# between core flops: in shift mode both clocks come through the open gate,
# and the flow repairs hold on the links.
set choices {}
foreach flop $spare_flops {
  set best [dict create]
  foreach link $links {
    lassign $link chain previous next
    set cost [expr {[spare_distance $flop $previous] + [spare_distance $flop $next]}]
    if {![dict exists $best $chain] || $cost < [dict get $best $chain]} { dict set best $chain $cost }
  }
  dict for {chain cost} $best { lappend choices [list $cost $flop $chain] }
}
set choices [lsort -integer -index 0 $choices]
set assigned [dict create]
foreach choice $choices {
  lassign $choice cost flop chain
  if {[dict exists $assigned [$flop getName]] || [dict get $room $chain] <= 0} continue
  dict set assigned [$flop getName] $chain
  dict incr room $chain -1
}
if {[dict size $assigned] != [llength $spare_flops]} { error "spares.tcl: no chain has room for every spare flop" }

# Insertion in front of the chosen flop, which lends its scan enable net
set inserted 0
foreach flop $spare_flops {
  set chain [dict get $assigned [$flop getName]]
  set best ""
  foreach link $links {
    lassign $link link_chain previous next
    if {$link_chain != $chain} continue
    set cost [expr {[spare_distance $flop $previous] + [spare_distance $flop $next]}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $link] }
  }
  lassign [lindex $best 1] link_chain previous next
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  set output [odb::dbNet_create $block [$flop getName]_scan]
  [$flop findITerm QN] connect $output
  [$next findITerm SI] connect $output
  [$flop findITerm CLK] connect [dict get $clock_of [$flop getName]]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  # the new flop now stands between the two
  set index [lsearch -exact $links [lindex $best 1]]
  set links [lreplace $links $index $index [list $link_chain $previous $flop] [list $link_chain $flop $next]]
  incr inserted
}
set control_count [llength [lsearch -all [dict values $domain] control]]
puts "spares.tcl: $inserted spare flops in the chains, $control_count on the control clock"

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
foreach flop $spare_flops {
  foreach pin {CLK SE SI QN D} {
    if {[[$flop findITerm $pin] getNet] eq "NULL"} { error "spares.tcl: [$flop getName]/$pin is open" }
  }
}
