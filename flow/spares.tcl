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
foreach box [spare_guarded_boxes] {
  lassign $box x0 y0 x1 y1
  bar_box [expr {$x0 - $spare_keepout}] [expr {$y0 - $spare_keepout}] [expr {$x1 + $spare_keepout}] \
    [expr {$y1 + $spare_keepout}]
}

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
# Blockages cover only the free sites, since the placer's check refuses a
# fixed cell under one.
proc block_row_gaps {y x_low x_high} {
  set spans {}
  for {set bin [expr {$x_low / $::bin_width}]} {$bin <= $x_high / $::bin_width} {incr bin} {
    if {[info exists ::occupied($y,$bin)]} { lappend spans {*}$::occupied($y,$bin) }
  }
  set x $x_low
  foreach span [lsort -integer -index 0 [lsort -unique $spans]] {
    lassign $span x0 x1
    if {$x1 <= $x_low || $x0 >= $x_high} continue
    if {$x0 > $x} { odb::dbBlockage_create $::block $x $y $x0 [expr {$y + $::row_height}] }
    set x [expr {max($x, $x1)}]
  }
  if {$x < $x_high} { odb::dbBlockage_create $::block $x $y $x_high [expr {$y + $::row_height}] }
}
set blocked_rows 0
foreach stretch $stretches {
  lassign $stretch x0 x1 y0 y1
  set xc [expr {($x0 + $x1) / 2}]
  set x_low [dbu [expr {$x0 + $macro_halo}]]
  set x_high [dbu [expr {$x1 - $macro_halo}]]
  set length [expr {$y1 - $y0}]
  set count [expr {int(ceil($length / $spare_channel_pitch))}]
  for {set index 0} {$index < $count} {incr index} {
    set placed [place_group $xc [expr {$y0 + ($index + 0.5) * $length / $count}] [expr {0.5 * $length / $count}] \
      $x_low $x_high]
    if {![llength $placed]} { error [format "spares.tcl: no room for a group in the channel at x %.1f" $x0] }
    commit_group $placed 1
    set rows [lsort -integer -unique [lmap {suffix master place} $placed { lindex $place 1 }]]
    foreach row $rows {
      block_row_gaps $row $x_low $x_high
      incr blocked_rows
    }
  }
}
puts "spares.tcl: [llength $stretches] channel stretches, [llength $groups] groups in them, $blocked_rows rows blocked"

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# A point on a macro or in a channel is skipped; one that is barred takes the
# nearest room within 10 um, or none.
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
puts [format "spares.tcl: %d groups placed, %.2f um2" [llength $groups] $spare_area]
if {[llength $groups] < $spare_groups_min} {
  error "spares.tcl: [llength $groups] groups, $spare_groups_min wanted"
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# Each register behind the control clock gate marks the spare flop nearest
# to it; the marked flops take the control clock, the others clk.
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
set domain [dict create]
set marks [dict create]
foreach flop $spare_flops { dict set domain [$flop getName] core }
foreach register [$block getInsts] {
  if {![string match SDFH* [[$register getMaster] getName]] || [string match spare_* [$register getName]]} continue
  set net [[$register findITerm CLK] getNet]
  if {$net eq "NULL" || ![dict exists $control_nets [$net getName]]} continue
  set best ""
  foreach flop $spare_flops {
    set reach [spare_distance $flop $register]
    if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $flop] }
  }
  dict incr marks [[lindex $best 1] getName]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Chains are read from scan_in through the SI links that scan_stitch.tcl
# made. Each spare flop goes in front of a flop of its own domain whose link
# comes from that domain too, in the chain that the detour costs least and
# that has room, so that the chains stay within one flop of each other.
set si_load [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL"} { dict set si_load [$net getName] $inst }
}
proc flop_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net ne "NULL" && [dict exists $::control_nets [$net getName]] ? "control" : "core"}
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
    if {$previous ne "" && [flop_domain $previous] eq [flop_domain $next]} {
      lappend links [list $chain [flop_domain $next] $previous $next]
    }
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

# Control flops go only where chains with control links have room, those
# that the most control registers marked first.
set control_room 0
dict for {chain free} $room {
  if {[llength [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 $links control] $chain]]} {
    incr control_room $free
  }
}
puts "spares.tcl: [dict size $marks] spare flops nearest a control register, room for $control_room behind control links\
  ([llength [lsearch -all -index 1 $links control]] control links)"
foreach {name count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $marks] 0 [expr {2 * $control_room - 1}]] {
  dict set domain $name control
}

# Cheapest link of each chain for each flop, control flops served first
set choices {}
foreach flop $spare_flops {
  set best [dict create]
  foreach link $links {
    lassign $link chain link_domain previous next
    if {$link_domain ne [dict get $domain [$flop getName]]} continue
    set cost [expr {[spare_distance $flop $previous] + [spare_distance $flop $next]}]
    if {![dict exists $best $chain] || $cost < [lindex [dict get $best $chain] 0]} {
      dict set best $chain [list $cost $link]
    }
  }
  dict for {chain entry} $best {
    lappend choices [list [expr {[dict get $domain [$flop getName]] eq "control" ? 0 : 1}] [lindex $entry 0] $flop $chain]
  }
}
set choices [lsort -integer -index 0 [lsort -integer -index 1 $choices]]
set assigned [dict create]
foreach choice $choices {
  lassign $choice rank cost flop chain
  if {[dict exists $assigned [$flop getName]] || [dict get $room $chain] <= 0} continue
  dict set assigned [$flop getName] $chain
  dict incr room $chain -1
}
if {[dict size $assigned] != [llength $spare_flops]} { error "spares.tcl: no chain has room for every spare flop" }

# Insertion in front of the chosen flop, which lends its clock and scan
# enable nets
set inserted 0
foreach flop $spare_flops {
  set chain [dict get $assigned [$flop getName]]
  set best ""
  foreach link $links {
    lassign $link link_chain link_domain previous next
    if {$link_chain != $chain || $link_domain ne [dict get $domain [$flop getName]]} continue
    set cost [expr {[spare_distance $flop $previous] + [spare_distance $flop $next]}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $link] }
  }
  lassign [lindex $best 1] link_chain link_domain previous next
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  set output [odb::dbNet_create $block [$flop getName]_scan]
  [$flop findITerm QN] connect $output
  [$next findITerm SI] connect $output
  [$flop findITerm CLK] connect [[$next findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  # the new flop now stands between the two
  set index [lsearch -exact $links [lindex $best 1]]
  set links [lreplace $links $index $index [list $link_chain $link_domain $previous $flop] \
    [list $link_chain $link_domain $flop $next]]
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
