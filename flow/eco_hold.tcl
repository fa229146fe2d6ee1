# ===========================================================================
# eco_hold.tcl : hold endpoints of one corner on extracted wires
# ===========================================================================
# The port delays take the register nearest the mean clock arrival as their
# reference (at_mean_arrival). With three corners loaded, one register
# serves them all, and it can lie well off the mean at one of them. Each
# corner is therefore judged in a session of its own, as at sign-off, on the
# parasitics that the check before it extracted (eco_check.tcl), read ahead
# of the SDC as sign-off reads them.
source flow/common.tcl
if {[llength $corners] != 1} {
  error "eco hold: name one corner in CORNERS, not '$corners'"
}

set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
read_db $build/[dict get {1 7_route 2 7_eco} $round].odb
set ::clock_tree_built 1
read_constraints {read_spef $build/eco_$round.$corners.spef}

# The lines of a '-format end' report: an endpoint pin, its required and
# arrival times and its slack. A line that names a pin and does not parse
# stops the run, so that no endpoint is lost unseen.
proc endpoint_slacks {file} {
  set stream [open $file]
  set report [read $stream]
  close $stream
  set slacks [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^\S+/\S+ \(} $line]} continue
    if {![regexp {^(\S+/\S+) \([^)]*\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(} $line -> pin slack]} {
      error "eco hold: line '$line' of $file does not parse"
    }
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# Endpoints within 0.03 ns of a hold miss
set report $reports/eco_hold_${corners}_$round.rpt
report_checks -path_delay min -slack_max 0.03 -group_path_count 100000 -endpoint_path_count 1 \
  -format end > $report
set holds [endpoint_slacks $report]
set stream [open $reports/eco_holds_${corners}_$round.txt w]
dict for {pin slack} $holds {
  puts $stream [format "%s %.3f" $pin $slack]
}
close $stream
puts "eco hold: [dict size $holds] endpoints within 0.03 ns of a hold miss at the $corners corner"

# Endpoints with less than 1.5 ns of setup slack at the slow corner, where a
# hold delay would put setup at risk
if {$corners eq "slow"} {
  set report $reports/eco_setup_$round.rpt
  report_checks -path_delay max -slack_max 1.5 -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $report
  set tight [endpoint_slacks $report]
  set stream [open $reports/eco_setup_tight_$round.txt w]
  dict for {pin slack} $tight {
    puts $stream [format "%s %.3f" $pin $slack]
  }
  close $stream
  puts "eco hold: [dict size $tight] endpoints with less than 1.5 ns of setup slack at the slow corner"
}
