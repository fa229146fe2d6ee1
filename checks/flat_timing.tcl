# ===========================================================================
# flat_timing.tcl : worst slack of one mode, corner and engine port group
# ===========================================================================
source [file join [file dirname [info script]] sta_load.tcl]

puts "CHECK_SETUP BEGIN"
check_setup -no_clock -unconstrained_endpoints -loops -generated_clocks
puts "CHECK_SETUP END"
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $::env(REPORTS)/check_setup.rpt

# Path-end objects from find_timing_paths crash a later report_checks in
# this OpenSTA, so the worst slack is read through its vertex instead.
foreach side {max min} {
  set vertex [sta::worst_slack_vertex $side]
  if {$vertex eq "NULL"} {
    puts "TIMING $side none"
    continue
  }
  puts [format "TIMING %s %.4f %d %s" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::endpoint_violation_count $side] [get_full_name [$vertex pin]]]

  report_checks -path_delay $side -group_path_count 20 -format end > $::env(REPORTS)/$side.rpt
  report_checks -path_delay $side -fields {slew capacitance fanout} -digits 3 >> $::env(REPORTS)/$side.rpt
}

# ---------------------------------------------------------------------------
# Engine port groups
# ---------------------------------------------------------------------------
# Mean clock arrival at each engine's flops, midway between early and late,
# from which the engine's SDC counts its port budgets
foreach engine $::env(ENGINES) {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![string match $engine/* [get_full_name $pin]] || ![llength [get_property $pin clocks]]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(MACRO)} continue
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
  if {$count} {
    puts [format "ENGINE_MEAN %s %.4f %d" $engine [expr {$sum / $count}] $count]
  }
}

# The worst path through the pins of each group on every engine, with input
# pins listed, so that it can be split where it crosses an engine's edge.
foreach {group patterns} $::env(PORT_GROUPS) {
  set pins {}
  foreach engine $::env(ENGINES) {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $engine/$pattern]
    }
  }
  puts "GROUP $group [llength $pins]"
  if {![llength $pins]} continue
  foreach side $::env(GROUP_SIDES) {
    report_checks -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1 \
      -fields {input_pin} -digits 4 > $::env(REPORTS)/group.$group.$side.rpt
  }
}
