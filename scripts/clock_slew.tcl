# ==============================================================================
# clock_slew.tcl : worst register clock-pin slews and their clock leaves
# ==============================================================================
# Run in OpenROAD or the layout tool with SLEW_DB (a routed database or DEF),
# SLEW_SPEF, SLEW_CORNER (slow, typical or fast), SLEW_OUT and PLATFORM_DIR
# set. SLEW_WHATIF=N adds one scan flop to each of the N worst leaves in turn;
# the database is never written. SLEW_LIMIT (ps), where set, fails a worst
# pin above it.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}
proc fail {message} {
  puts "clock_slew: $message"
  exit 1
}
set platform_dir [setting PLATFORM_DIR]
set database     [setting SLEW_DB]
set spef         [setting SLEW_SPEF]
set corner       [setting SLEW_CORNER]
set output       [setting SLEW_OUT]
set leaf_output  [setting SLEW_LEAVES none]
set count        [setting SLEW_COUNT 20]
set sdc          [setting SLEW_SDC [setting FUNC_SDC constraints/iommu_func.sdc]]
set limit        [setting SLEW_LIMIT none]
set_thread_count [setting SLEW_THREADS 4]
if {![dict exists {slow SS typical TT fast FF} $corner]} { fail "corner $corner is none of slow, typical, fast" }
if {$limit ne "none" && ![string is double -strict $limit]} { fail "limit $limit is no number" }
set tag [dict get {slow SS typical TT fast FF} $corner]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set lib_dir $platform_dir/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  foreach group [list INVBUF_${vt}_${tag}_nldm_220122 AO_${vt}_${tag}_nldm_211120 OA_${vt}_${tag}_nldm_211120 \
                      SIMPLE_${vt}_${tag}_nldm_211120] {
    lappend libraries $lib_dir/asap7sc7p5t_$group.lib.gz
  }
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x28.lib
foreach file [concat $libraries [list $database $spef $sdc]] {
  if {![file readable $file]} { fail "$file is missing" }
}

foreach file $libraries { read_liberty $file }
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x28.lef} {
    read_lef $platform_dir/lef/$lef
  }
  read_def $database
}
read_spef $spef

# The SDC is read behind the tree, as sign-off reads it.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
proc um {value} { expr {$value / double([$::block getDbUnitsPerMicron])} }
proc ps {value} { format %.3f $value }
proc location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}
proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
proc nearest {point pins} {
  set best {}
  foreach pin $pins {
    set length [distance $point [location $pin]]
    if {$best eq "" || $length < $best} { set best $length }
  }
  return $best
}
# OpenROAD has no capacitance properties on nets, so the net's own methods
# stand in there.
proc net_load {net} {
  if {![catch {get_property $net wire_capacitance} wire]} { return [list [get_property $net pin_capacitance] $wire] }
  set scene [sta::cmd_scene]
  lmap kind {pin_capacitance wire_capacitance} { sta::capacitance_sta_ui [$net $kind $scene max] }
}
proc names {items} { expr {[llength $items] ? [join $items ,] : "-"} }

# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------
# Macro clock pins are left out, as sign-off leaves them out of its figure,
# and so are pins that no clock reaches.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] || ![llength [get_property $pin clocks]]} continue
  lappend clock_pins [list $pin [get_property $pin slew_max]]
}
if {![llength $clock_pins]} { fail "no clocked register clock pins in $database" }
set clock_pins [lsort -real -decreasing -index 1 $clock_pins]

set leaf_worst [dict create]
foreach item $clock_pins {
  lassign $item pin slew
  set net [get_nets -of_objects $pin]
  if {![dict exists $leaf_worst $net]} { dict set leaf_worst $net $item }
}

# ------------------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------------------
proc leaf {net} {
  if {[dict exists $::leaves $net]} { return [dict get $::leaves $net] }
  set driver {}
  set sinks {}
  set spares {}
  foreach pin [get_pins -of_objects $net] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set driver $pin
    } elseif {$direction eq "input"} {
      lappend sinks $pin
      if {[string match spare_*_flop/* [get_full_name $pin]]} { lappend spares $pin }
    }
  }
  if {$driver eq ""} { fail "leaf [get_full_name $net] has no driver" }
  lassign [net_load $net] pin_cap wire_cap
  if {$wire_cap <= 0} { fail "leaf [get_full_name $net] has no parasitics in $::spef" }
  # OpenROAD's Tcl hands the routed length back as a pointer; it then reads -.
  set wire [[sta::sta_to_db_net $net] getWire]
  set length 0
  if {$wire ne "NULL"} { set length [$wire getLength] }
  set length [expr {[string is entier -strict $length] ? [format %.1f [um $length]] : "-"}]

  # A spare flop's reach is its distance to the nearest other sink.
  set reaches {}
  foreach spare $spares {
    lappend reaches [format %.1f [um [nearest [location $spare] [lsearch -all -inline -not -exact $sinks $spare]]]]
  }
  set entry [dict create net $net driver $driver sinks $sinks spares $spares reaches $reaches wire_um $length \
    driver_cell [get_property [get_cells -of_objects $driver] ref_name] driver_slew [get_property $driver slew_max] \
    pin_cap $pin_cap wire_cap $wire_cap]
  dict set ::leaves $net $entry
  return $entry
}
proc leaf_fields {entry} {
  list [get_full_name [dict get $entry net]] [get_full_name [dict get $entry driver]] [dict get $entry driver_cell] \
    [ps [dict get $entry driver_slew]] [llength [dict get $entry sinks]] [dict get $entry wire_um] \
    [format %.3f [dict get $entry pin_cap]] [format %.3f [dict get $entry wire_cap]] \
    [names [lmap spare [dict get $entry spares] { get_full_name [get_cells -of_objects $spare] }]] \
    [names [dict get $entry reaches]]
}
set leaf_header {leaf driver driver_cell driver_slew_ps sinks wire_um pin_cap_ff wire_cap_ff spare_flops spare_reach_um}
set leaves [dict create]

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
set stream [open $output w]
puts $stream [join [concat {rank pin slew_ps rise_ps fall_ps} $leaf_header] \t]
set rank 0
foreach item [lrange $clock_pins 0 [expr {$count - 1}]] {
  lassign $item pin slew
  set fields [list [incr rank] [get_full_name $pin] [ps $slew] [ps [get_property $pin slew_max_rise]] \
    [ps [get_property $pin slew_max_fall]]]
  puts $stream [join [concat $fields [leaf_fields [leaf [get_nets -of_objects $pin]]]] \t]
}
close $stream

if {$leaf_output ne "none"} {
  set stream [open $leaf_output w]
  puts $stream [join [concat $leaf_header {worst_pin worst_slew_ps}] \t]
  dict for {net item} $leaf_worst {
    lassign $item pin slew
    puts $stream [join [concat [leaf_fields [leaf $net]] [list [get_full_name $pin] [ps $slew]]] \t]
  }
  close $stream
}

lassign [lindex $clock_pins 0] pin slew
puts [format "clock_slew: %s corner, worst %s ps at %s on %s; %d register clock pins on %d leaves" $corner \
  [ps $slew] [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] [llength $clock_pins] [dict size $leaf_worst]]
if {$limit ne "none"} {
  set over 0
  foreach item $clock_pins { if {[lindex $item 1] > $limit} { incr over } }
  set verdict [expr {$slew <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s clock_slew %s corner, worst %s ps, limit %s ps, %d register clock pins over" $verdict $corner [ps $slew] \
    $limit $over]
  if {$verdict eq "FAIL"} { exit 1 }
}

# ------------------------------------------------------------------------------
# One more flop on the worst leaves
# ------------------------------------------------------------------------------
set whatif_count [setting SLEW_WHATIF 0]
set sites        [setting SLEW_WHATIF_SITES none]
if {$whatif_count <= 0 && $sites eq "none"} { exit 0 }
set stubs       [setting SLEW_STUBS {20 40}]
set whatif_out  [setting SLEW_WHATIF_OUT [file rootname $output]_whatif.tsv]
set scratch_dir [setting SLEW_SCRATCH [file rootname $output]_spef]
set flop_master [setting SLEW_FLOP SDFHx1_ASAP7_75t_L]
set master [[ord::get_db] findMaster $flop_master]
if {$master eq "NULL"} { fail "no master $flop_master" }
set core [$block getCoreArea]
file mkdir $scratch_dir

proc leaf_worst_now {net} {
  set worst {0 -}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
  }
  return $worst
}

# A new flop stands where its nearest pin on the leaf is one stub away. It is
# sought outward from the sink farthest from the driver, away from the driver
# first (far: the wire hangs off the far end of the leaf), and from the sinks'
# centroid, on the shortest way out (centroid: a flop beside the leaf).
proc stub_site {entry stub anchor} {
  set points [lmap sink [dict get $entry sinks] { location $sink }]
  set origin [location [dict get $entry driver]]
  if {$anchor eq "far"} {
    set start $origin
    foreach point $points { if {[distance $origin $point] > [distance $origin $start]} { set start $point } }
    set dx [expr {[lindex $start 0] - [lindex $origin 0]}]
    set dy [expr {[lindex $start 1] - [lindex $origin 1]}]
    set ways [list [list [expr {$dx < 0 ? -1 : 1}] 0] [list 0 [expr {$dy < 0 ? -1 : 1}]] \
                   [list [expr {$dx < 0 ? 1 : -1}] 0] [list 0 [expr {$dy < 0 ? 1 : -1}]]]
    if {abs($dy) > abs($dx)} { set ways [list [lindex $ways 1] [lindex $ways 0] [lindex $ways 3] [lindex $ways 2]] }
  } else {
    set x 0
    set y 0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    set start [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    set ways {{1 0} {-1 0} {0 1} {0 -1}}
  }
  set target [ord::microns_to_dbu $stub]
  set step [ord::microns_to_dbu 0.5]
  set best {}
  foreach way $ways {
    lassign $start x y
    for {set walked 0} {$walked < 4 * $target} {incr walked $step} {
      set x [expr {[lindex $start 0] + [lindex $way 0] * $walked}]
      set y [expr {[lindex $start 1] + [lindex $way 1] * $walked}]
      if {$x < [$::core xMin] || $y < [$::core yMin] || $x > [$::core xMax] - [$::master getWidth] ||
          $y > [$::core yMax] - [$::master getHeight]} break
      set reach [tcl::mathfunc::min {*}[lmap point [concat $points [list $origin]] { distance [list $x $y] $point }]]
      if {$reach >= $target} {
        if {$best eq "" || ($anchor ne "far" && $walked < [lindex $best 0])} { set best [list $walked $x $y] }
        break
      }
    }
    if {$anchor eq "far" && $best ne ""} break
  }
  if {$best eq ""} { fail "no site one stub of $stub um from leaf [get_full_name [dict get $entry net]]" }
  lrange $best 1 2
}

proc add_flop {net site} {
  set inst [odb::dbInst_create $::block $::master whatif_flop]
  $inst setLocation {*}$site
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect [sta::sta_to_db_net $net]
  return $inst
}
proc remove_flop {inst} {
  [$inst findITerm CLK] disconnect
  odb::dbInst_destroy $inst
}

# Cases: the stub lengths on each of the worst leaves, and the sites given
# as LEAF X Y (um), which serve to check the stub against a routed one.
set cases {}
set chosen {}
foreach item $clock_pins {
  if {[llength $chosen] >= $whatif_count} break
  set net [get_nets -of_objects [lindex $item 0]]
  if {$net in $chosen} continue
  lappend chosen $net
  foreach anchor {far centroid} {
    foreach stub $stubs { lappend cases [list $net ${anchor}_$stub [stub_site [leaf $net] $stub $anchor]] }
  }
}
if {$sites ne "none"} {
  foreach {name x y} $sites {
    set net [get_nets -quiet $name]
    if {$net eq ""} { fail "no leaf $name for a what-if site" }
    if {![dict exists $leaf_worst $net]} { fail "$name is no register clock leaf" }
    lappend cases [list $net site_${x}_$y [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]]
  }
}

# ------------------------------------------------------------------------------
# What-if on the extracted leaf
# ------------------------------------------------------------------------------
# The leaf's own extracted network is kept, and the stub is added to it from
# the pin nearest the new flop, in ten sections. The leaf is then read
# back as it was. The stub's values per micron are those of ECO 2's longest
# stubs, where the extraction of release 1.2 and 1.1 differ (15 and 22.5 ohm,
# 0.124 and 0.129 fF); the leaf's own mean, about 45 ohm, counts the pin
# access of every sink and read the spare flops 6 to 19 ps too slow.
set stub_rc [setting SLEW_STUB_RC {22.5 0.13}]
set stream [open $spef]
set spef_text [read $stream]
close $stream
set header [string range $spef_text 0 [expr {[string first "\n*NAME_MAP" $spef_text] - 1}]]
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $header -> c_scale c_unit] ||
    ![regexp -line {^\*R_UNIT\s+(\S+)\s+(\S+)} $header -> r_scale r_unit]} {
  fail "$spef has no capacitance or resistance unit"
}
set farad [expr {$c_scale * [dict get {PF 1e-12 FF 1e-15 NF 1e-9} $c_unit]}]
set ohm   [expr {$r_scale * [dict get {OHM 1 KOHM 1e3} $r_unit]}]

proc spef_name {index} {
  set at [string first "\n*$index " $::spef_text]
  if {$at < 0} { fail "$::spef has no name for *$index" }
  set start [expr {$at + [string length "\n*$index "]}]
  string range $::spef_text $start [expr {[string first "\n" $::spef_text $start] - 1}]
}
proc spef_net {net} {
  set name [get_full_name $net]
  set key $name
  set at [string first " $name\n" $::spef_text]
  if {$at >= 0} { set key [lindex [string range $::spef_text [string last "\n" $::spef_text $at] $at] 0] }
  set key [string trimleft $key *]
  foreach form [list "\n*D_NET *$key " "\n*D_NET $name "] {
    set start [string first $form $::spef_text]
    if {$start >= 0} break
  }
  if {$start < 0} { fail "$::spef has no parasitics of $name" }
  set end [string first "\n*END" $::spef_text $start]
  set text [string range $::spef_text [expr {$start + 1}] [expr {$end + 4}]]
  set names {}
  foreach {match index} [regexp -all -inline {\*(\d+)[:\s]} $text] { dict set names $index [spef_name $index] }
  list $text $names
}
proc write_leaf {file text names} {
  set stream [open $file w]
  puts $stream $::header
  puts $stream "\n*NAME_MAP"
  dict for {index name} $names { puts $stream "*$index $name" }
  puts $stream "\n$text"
  close $stream
}

proc stub_case {net site} {
  set entry [leaf $net]
  lassign [spef_net $net] text names
  set original $::scratch_dir/original.spef
  write_leaf $original $text $names

  set before [leaf_worst_now $net]
  set driver_before [get_property [dict get $entry driver] slew_max]
  set inst [add_flop $net $site]
  set new_pin [get_pins whatif_flop/CLK]
  set here [location $new_pin]
  set anchor {}
  foreach pin [concat [dict get $entry sinks] [list [dict get $entry driver]]] {
    set length [distance $here [location $pin]]
    if {$anchor eq "" || $length < $shortest} { lassign [list $pin $length] anchor shortest }
  }
  set stub [um $shortest]

  # Anchor node as the file names it: *INDEX:PIN or INSTANCE:PIN
  set anchor_inst [get_full_name [get_cells -of_objects $anchor]]
  set anchor_port [[[sta::sta_to_db_pin $anchor] getMTerm] getName]
  set anchor_node {}
  dict for {index name} $names {
    if {[string map {\\ {}} $name] eq $anchor_inst} { set anchor_node *$index:$anchor_port }
  }
  if {$anchor_node eq ""} { set anchor_node $anchor_inst:$anchor_port }
  set net_key [lindex [split [lindex [split $text \n] 0]] 1]

  set sections 10
  set section_r [expr {[lindex $::stub_rc 0] / $::ohm * $stub / $sections}]
  set section_c [expr {[lindex $::stub_rc 1] * 1e-15 / $::farad * $stub / $sections}]
  set lines [split $text \n]
  set conn_end [lsearch -exact $lines *CAP]
  set res_at [lsearch -exact $lines *RES]
  set end_at [lsearch -exact $lines *END]
  set cap_count [expr {$res_at - $conn_end - 1}]
  set res_count [expr {$end_at - $res_at - 1}]
  set cap_lines {}
  set res_lines {}
  set previous $anchor_node
  for {set step 1} {$step <= $sections} {incr step} {
    set node [expr {$step < $sections ? "$net_key:[expr {900000 + $step}]" : "whatif_flop:CLK"}]
    lappend cap_lines "[incr cap_count] $node $section_c"
    lappend res_lines "[incr res_count] $previous $node $section_r"
    set previous $node
  }
  set total [expr {[lindex [split [lindex $lines 0]] 2] + $sections * $section_c}]
  set lines [concat [list "*D_NET $net_key $total"] [lrange $lines 1 [expr {$conn_end - 1}]] \
    [list "*I whatif_flop:CLK I *D $::flop_master"] [lrange $lines $conn_end [expr {$res_at - 1}]] $cap_lines \
    [lrange $lines $res_at [expr {$end_at - 1}]] $res_lines [list *END]]
  set stubbed $::scratch_dir/stub.spef
  write_leaf $stubbed [join $lines \n] $names

  read_spef $stubbed
  set after [leaf_worst_now $net]
  set new_slew [get_property $new_pin slew_max]
  set driver_after [get_property [dict get $entry driver] slew_max]
  remove_flop $inst
  read_spef $original
  set restored [lindex [leaf_worst_now $net] 0]
  if {abs($restored - [lindex $before 0]) > 0.001} { fail "leaf [get_full_name $net] did not read back as it was" }

  set added_c [expr {$sections * $section_c * $::farad * 1e15}]
  set added_r [expr {$sections * $section_r * $::ohm}]
  list [format %.1f $stub] [format %.2f $added_c] [format %.0f $added_r] [lindex $before 0] [lindex $after 0] \
    [lindex $after 1] $new_slew $driver_before $driver_after
}

set stream [open $whatif_out w]
puts $stream [join {method leaf case stub_um stub_cap_ff stub_res_ohm before_ps after_ps worst_pin new_pin_ps
                    driver_before_ps driver_after_ps projected_ps} \t]
set routed_worst [dict create]
foreach case $cases {
  lassign $case net name site
  lassign [stub_case $net $site] stub stub_c stub_r before after worst_pin new_slew driver_before driver_after
  dict set routed_worst $net $before
  puts $stream [join [list stub [get_full_name $net] $name $stub $stub_c $stub_r [ps $before] [ps $after] $worst_pin \
    [ps $new_slew] [ps $driver_before] [ps $driver_after] [ps $after]] \t]
  puts [format "clock_slew: stub %s %s, %s um: %s -> %s ps at %s" [get_full_name $net] $name $stub [ps $before] \
    [ps $after] $worst_pin]
}
unset spef_text

# ------------------------------------------------------------------------------
# What-if on placement estimates
# ------------------------------------------------------------------------------
# Estimates replace every net's parasitics and read the far sinks of a leaf
# far slower than extraction does, so only the difference between the
# estimates with and without the flop is added to the routed slew.
source $platform_dir/setRC.tcl
estimate_parasitics -placement
foreach case $cases {
  lassign $case net name site
  set entry [leaf $net]
  set before [lindex [leaf_worst_now $net] 0]
  set driver_before [get_property [dict get $entry driver] slew_max]
  set inst [add_flop $net $site]
  set new_pin [get_pins whatif_flop/CLK]
  set leaf_pins [concat [dict get $entry sinks] [list [dict get $entry driver]]]
  set stub [format %.1f [um [nearest [location $new_pin] $leaf_pins]]]
  estimate_parasitics -placement
  lassign [leaf_worst_now $net] after worst_pin
  set new_slew [get_property $new_pin slew_max]
  set driver_after [get_property [dict get $entry driver] slew_max]
  remove_flop $inst
  estimate_parasitics -placement

  set projected [expr {[dict get $routed_worst $net] + $after - $before}]
  puts $stream [join [list estimate [get_full_name $net] $name $stub - - [ps $before] [ps $after] $worst_pin \
    [ps $new_slew] [ps $driver_before] [ps $driver_after] [ps $projected]] \t]
  puts [format "clock_slew: estimate %s %s, %s um: %s -> %s ps, projected %s ps" [get_full_name $net] $name $stub \
    [ps $before] [ps $after] [ps $projected]]
}
close $stream
