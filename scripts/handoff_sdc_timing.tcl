# Timing of one level and mode at one corner under one SDC, for the
# hand-off SDC check (scripts/handoff_sdc_check.py)

source scripts/handoff_load.tcl

set design [setting HANDOFF_DESIGN]
set mode [setting HANDOFF_MODE]
set layout [setting HANDOFF_LAYOUT]
set parasitics [setting HANDOFF_SPEF]
set sdc [setting HANDOFF_SDC]
set prefix [setting HANDOFF_REPORT]
set count [setting HANDOFF_PATHS 200]
if {![file isfile $sdc]} {
  error "handoff timing: missing input $sdc"
}
file mkdir [file dirname $prefix]
foreach suffix {summary setup hold} {
  file delete -force $prefix.$suffix
}

# Layout at the slow corner or at HANDOFF_CORNER
handoff_load $design $layout $parasitics [setting HANDOFF_CORNER slow] \
  [setting HANDOFF_BLOCK_LEF ""] [setting HANDOFF_BLOCK_LIB ""]

# The sign-off SDC reads the mode and the tree state; the hand-off SDC
# reads neither
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc

# Worst paths of every group, after a first timing update so that its
# warnings go to the log
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3 > $prefix.setup
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3 > $prefix.hold

# Worst slack, and the slack at every port that a timing path passes. A
# port that none passes (held by case analysis, or unused) is listed without
# a slack, because the timer then takes its input delay for a slack.
set handle [open $prefix.summary.new w]
puts $handle [format "worst setup %.3f" $worst_setup]
puts $handle [format "worst hold %.3f" $worst_hold]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set object [get_ports $port]
  if {[get_property $object direction] eq "output"} {
    set ends [get_fanin -to $object -startpoints_only -flat]
  } else {
    set ends [get_fanout -from $object -endpoints_only -flat]
  }
  foreach {check property} {setup slack_max hold slack_min} {
    set slack none
    if {[llength $ends]} {
      set slack [get_property $object $property]
      if {[string is double -strict $slack]} {
        set slack [format %.3f $slack]
      }
    }
    puts $handle "port $check $port $slack"
  }
}
puts $handle "end"
close $handle
file rename -force $prefix.summary.new $prefix.summary
