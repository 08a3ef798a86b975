# ==============================================================================
# unreset_bvalid.tcl : write response register of the netlist without reset
# ==============================================================================
# Sourced by scripts/sim_netlist.tcl through SIM_EDIT, before the netlist is
# written. csr_bvalid loses its control reset and keeps the rest of its logic,
# as with tests/cases/unreset_bvalid.sed in the RTL.

set register ""
foreach inst [$block getInsts] {
  if {[string match {u_csr_slave.csr_bvalid*} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    set register $inst
    break
  }
}
if {$register eq ""} { error "unreset_bvalid.tcl: no write response register" }

# ------------------------------------------------------------------------------
# Nets and cells
# ------------------------------------------------------------------------------
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return ""
}

proc input_pins {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend pins $pin }
  }
  return $pins
}

proc is_storage {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# What a net depends on: reset (the control reset pin or its synchronizer,
# with test mode or constants), mode (test mode and constants), const, or
# other. A net seen again before it is decided counts as other.
set net_kinds {}
proc net_kind {net} {
  global net_kinds
  set name [$net getName]
  if {[dict exists $net_kinds $name]} { return [dict get $net_kinds $name] }
  dict set net_kinds $name other
  set kind other
  foreach port [$net getBTerms] {
    if {[$port getIoType] ne "INPUT"} continue
    switch [$port getName] {
      ctl_rst_n { set kind reset }
      test_mode { set kind mode }
    }
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {u_ctl_reset_sync.*} [$inst getName]]} {
      set kind reset
    } elseif {[string match TIE* $master]} {
      set kind const
    } elseif {![is_storage $inst]} {
      set inputs [lmap pin [input_pins $inst] { net_kind [$pin getNet] }]
      if {"other" in $inputs} {
        set kind other
      } elseif {"reset" in $inputs} {
        set kind reset
      } elseif {"mode" in $inputs} {
        set kind mode
      } else {
        set kind const
      }
    }
  }
  dict set net_kinds $name $kind
  return $kind
}

# Value of a reset net in functional mode once the control reset is released
proc released_value {net} {
  foreach port [$net getBTerms] {
    switch [$port getName] {
      ctl_rst_n { return 1 }
      test_mode { return 0 }
    }
  }
  set driver [net_driver $net]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match {u_ctl_reset_sync.*} [$inst getName]]} {
    if {[[$driver getMTerm] getName] ne "QN"} { error "unreset_bvalid.tcl: [$inst getName] drives its reset from [[$driver getMTerm] getName]" }
    return 0
  }
  if {[string match TIEHI* $master]} { return 1 }
  if {[string match TIELO* $master]} { return 0 }
  set values {}
  foreach pin [input_pins $inst] { dict set values [[$pin getMTerm] getName] [released_value [$pin getNet]] }
  return [cell_value $master $values]
}

# Function of a combinational cell from its name and pin names
proc cell_value {master values} {
  if {![regexp {^([A-Z]+?)(I?)([0-9]*)(x|$)} $master -> family inverted]} { error "unreset_bvalid.tcl: no function for $master" }
  set inputs [dict values $values]
  switch -regexp -- $family$inverted {
    {^(BUF|HB)$}       { return [lindex $inputs 0] }
    {^(INV|CKINV)}     { return [expr {![lindex $inputs 0]}] }
    {^AND$}            { return [expr {"0" ni $inputs}] }
    {^NAND$}           { return [expr {"0" in $inputs}] }
    {^OR$}             { return [expr {"1" in $inputs}] }
    {^NOR$}            { return [expr {"1" ni $inputs}] }
    {^AOI?$} - {^OAI?$} {
      set groups {}
      dict for {pin value} $values { dict lappend groups [string index $pin 0] $value }
      set terms [lmap {group members} $groups {
        expr {$family eq "AO" ? "0" ni $members : "1" in $members}
      }]
      set value [expr {$family eq "AO" ? "1" in $terms : "0" ni $terms}]
      return [expr {$inverted eq "I" ? !$value : $value}]
    }
  }
  error "unreset_bvalid.tcl: no function for $master"
}

# ------------------------------------------------------------------------------
# Fan-in of the register
# ------------------------------------------------------------------------------
# The walk stops at registers, macros and ports, and at the first net that
# carries the control reset alone.
set cone {}
set cuts {}
set pending [list [$register findITerm D]]
while {[llength $pending]} {
  set pending [lassign $pending pin]
  set net [$pin getNet]
  if {[net_kind $net] eq "reset"} {
    lappend cuts $pin
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {[is_storage $inst] || [dict exists $cone [$inst getName]]} continue
  dict set cone [$inst getName] $inst
  lappend pending {*}[input_pins $inst]
}
if {![llength $cuts]} { error "unreset_bvalid.tcl: no control reset in the fan-in of [$register getName]" }

# Gates between those nets and the register
set marked {}
foreach pin $cuts {
  if {[$pin getInst] eq $register} { error "unreset_bvalid.tcl: the reset drives [$register getName] directly" }
  dict set marked [[$pin getInst] getName] 1
}
set growing 1
while {$growing} {
  set growing 0
  dict for {name inst} $cone {
    if {[dict exists $marked $name]} continue
    foreach pin [input_pins $inst] {
      set driver [net_driver [$pin getNet]]
      if {$driver ne "" && [dict exists $marked [[$driver getInst] getName]]} {
        dict set marked $name 1
        set growing 1
        break
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Copies without the reset
# ------------------------------------------------------------------------------
# Those gates are copied, and the copies take the reset's released value. The
# originals keep driving the rest of the control port, whose registers keep
# their reset.
set values [lmap pin $cuts { released_value [$pin getNet] }]
set ties {}
foreach value {0 1} master {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} output {L H} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] unreset_bvalid_tie$value]
  set net [odb::dbNet_create $block unreset_bvalid_tie$value]
  [$tie findITerm $output] connect $net
  dict set ties $value $net
}

set copies {}
set copied_nets {}
set count 0
foreach name [dict keys $marked] {
  set inst [dict get $cone $name]
  set copy [odb::dbInst_create $block [$inst getMaster] unreset_bvalid_[incr count]]
  dict set copies $name $copy
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} continue
    set net [odb::dbNet_create $block unreset_bvalid_${count}_[[$pin getMTerm] getName]]
    [$copy findITerm [[$pin getMTerm] getName]] connect $net
    dict set copied_nets [[$pin getNet] getName] $net
  }
}
dict for {name copy} $copies {
  foreach pin [input_pins [dict get $cone $name]] {
    set net [$pin getNet]
    set cut [lsearch -exact $cuts $pin]
    if {$cut >= 0} {
      set net [dict get $ties [lindex $values $cut]]
      puts "unreset_bvalid.tcl: $name/[[$pin getMTerm] getName] takes [lindex $values $cut] in place of [[$pin getNet] getName]"
    } elseif {[dict exists $copied_nets [$net getName]]} {
      set net [dict get $copied_nets [$net getName]]
    }
    [$copy findITerm [[$pin getMTerm] getName]] connect $net
  }
}

set data [$register findITerm D]
set data_net [[$data getNet] getName]
if {![dict exists $copied_nets $data_net]} { error "unreset_bvalid.tcl: $data_net is not driven through the reset" }
$data disconnect
$data connect [dict get $copied_nets $data_net]
puts "unreset_bvalid.tcl: [$register getName] left without its reset, [dict size $copies] gates copied"
