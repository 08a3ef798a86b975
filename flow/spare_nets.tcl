# ==============================================================================
# spare_nets.tcl : spare flops kept on nets shared with registers
# ==============================================================================
# A spare flop must share its clock leaf and its scan enable net with a
# working register, so that a later change finds both at hand. The tree
# builder and the repairs cluster sinks by place, and a few spare flops in
# the north band ended on leaves and enable buffers of their own (1.25 GHz
# grade). These procedures move such a flop to the net of the nearest
# register and take out a buffer that is left driving nothing.

proc spare_flop_insts {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d{3}_flop$} [$inst getName]]} { lappend flops $inst }
  }
  return $flops
}

proc spare_net_shared {net pin} {
  if {$net eq "NULL"} { return 0 }
  foreach terminal [$net getITerms] {
    set inst [$terminal getInst]
    if {[[$terminal getMTerm] getName] eq $pin && ![string match spare_* [$inst getName]]
        && [string match SDFH* [[$inst getMaster] getName]]} { return 1 }
  }
  return 0
}

# A buffer whose output drives nothing goes, and so on up its input.
proc spare_drop_dangling {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL"} {
    set source ""
    set loads 0
    foreach terminal [$net getITerms] {
      if {[$terminal isOutputSignal]} { set source [$terminal getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]] || $source eq "" || ![regexp {^(BUF|CKBUF)} [[$source getMaster] getName]]} {
      return
    }
    set input [[$source findITerm A] getNet]
    odb::dbInst_destroy $source
    odb::dbNet_destroy $net
    set net $input
  }
}

# Nets reached from a net through buffers alone, as the spare check reads a
# clock or scan enable tree
proc spare_buffer_tree {net} {
  set reached [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $reached [$net getName]]} continue
    dict set reached [$net getName] 1
    foreach terminal [$net getITerms] {
      set inst [$terminal getInst]
      if {[$terminal isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $reached
}

# The trees a pin may hang on: clk's and the control gate's for CLK, the
# scan enable port's for SE
proc spare_trees {pin} {
  set block [ord::get_db_block]
  if {$pin eq "SE"} { return [list [spare_buffer_tree [[$block findBTerm scan_en] getNet]]] }
  set trees [list [spare_buffer_tree [[$block findBTerm clk] getNet]]]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_divider.* [$inst getName]]} {
      lappend trees [spare_buffer_tree [[$inst findITerm GCLK] getNet]]
    }
  }
  return $trees
}

# Moves each spare flop whose PIN net serves no register, or lies off the
# buffer trees, to the net of the nearest register in the same tree. Returns
# the number moved.
proc spare_share_nets {pin} {
  set block [ord::get_db_block]
  set trees [spare_trees $pin]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend registers $inst
    }
  }
  set moved 0
  foreach flop [spare_flop_insts] {
    set terminal [$flop findITerm $pin]
    set net [$terminal getNet]
    set tree ""
    foreach candidate $trees {
      if {$net ne "NULL" && [dict exists $candidate [$net getName]]} { set tree $candidate }
    }
    if {$tree ne "" && [spare_net_shared $net $pin]} continue
    # Off every tree, the flop takes the tree of the nearest register.
    if {$tree eq ""} { set tree [dict merge {*}$trees] }
    lassign [$flop getLocation] fx fy
    set best ""
    foreach register $registers {
      set other [[$register findITerm $pin] getNet]
      if {$other eq "NULL" || ![dict exists $tree [$other getName]]} continue
      lassign [$register getLocation] rx ry
      set distance [expr {abs($rx - $fx) + abs($ry - $fy)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other] }
    }
    if {$best eq ""} { error "spare_nets.tcl: no register on the tree of [$flop getName]/$pin" }
    $terminal disconnect
    $terminal connect [lindex $best 1]
    if {$net ne "NULL"} { spare_drop_dangling $net }
    incr moved
    puts [format "spare_nets.tcl: %s/%s moved to %s, %.1f um away" [$flop getName] $pin [[lindex $best 1] getName] \
      [ord::dbu_to_microns [lindex $best 0]]]
  }
  return $moved
}
