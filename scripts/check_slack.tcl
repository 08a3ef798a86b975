# ==============================================================================
# check_slack.tcl : routed slack at one corner, as sign-off times it
# ==============================================================================
# Run in OpenROAD after scripts/check_flow.tcl, with CHECK_DIR holding its
# views, CHECK_CORNER set to slow (setup) or fast (hold), CHECK_PENDING to the
# pending list and PLATFORM_DIR to the kit's platform.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "check_slack.tcl: $name is not set" }
  return $default
}
set platform_dir [setting PLATFORM_DIR]
set check_dir    [setting CHECK_DIR]
set corner       [setting CHECK_CORNER]
set pending_file [setting CHECK_PENDING signoff/pending]
set key          [dict get {slow flow_setup_slack fast flow_hold_slack} $corner]
set side         [dict get {slow max fast min} $corner]
set tag          [dict get {slow SS fast FF} $corner]

# ------------------------------------------------------------------------------
# Pending list
# ------------------------------------------------------------------------------
set pending {}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set name [lindex [split $line] 0]
    if {[string first : $name] < 0} { dict set pending $name 1 }
  }
  close $stream
}

proc result {ok detail} {
  if {$ok} {
    set word PASS
  } elseif {[dict exists $::pending $::key]} {
    set word PEND
  } else {
    set word FAIL
  }
  puts [format "%-4s %-30s %s" $word $::key $detail]
  if {$word eq "FAIL"} { exit 1 }
  exit 0
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
foreach view {check_flow.def check_flow.spef check_flow.sdcs} {
  if {![file exists $check_dir/$view]} { result 0 "$view missing, so slack was not timed" }
}
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  foreach group [list INVBUF_${vt}_${tag}_nldm_220122 AO_${vt}_${tag}_nldm_211120 OA_${vt}_${tag}_nldm_211120 \
                      SIMPLE_${vt}_${tag}_nldm_211120] {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x28.lef} {
  read_lef $platform_dir/lef/$lef
}
read_def $check_dir/check_flow.def
read_spef $check_dir/check_flow.spef

# The SDC is read behind the tree, as sign-off reads it.
set ::clock_tree_built 1
set stream [open $check_dir/check_flow.sdcs]
foreach file [split [string trim [read $stream]] \n] { read_sdc $file }
close $stream
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
if {$worst < 0} { report_checks -path_delay $side -group_path_count 5 -format end -digits 1 }

# Worst endpoints and paths, for the run records
sta::redirect_file_begin $check_dir/slack_$corner.rpt
report_checks -path_delay $side -group_path_count 10 -format end -digits 1
report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
result [expr {$worst >= 0}] [format "worst %s slack %.1f ps, total %.1f ps at the %s corner" \
  [dict get {max setup min hold} $side] $worst $total $corner]
