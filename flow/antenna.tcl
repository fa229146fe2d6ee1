# ===========================================================================
# antenna.tcl : one antenna round on the ECO's database
# ===========================================================================
# Nets that the detailed router lengthened can break the antenna rule again.
# Each round gets diodes on them and routes again, and runs in a session of
# its own. Run in the ECO's session after its detailed route, the top's
# first round began its routing with 25,200 violations (1,354 diodes on 422
# violations, every cell locked). In a fresh session on the routed top, the
# same repair (1,201 diodes on 400 violations) began with 9,521 and came
# down to 657 in five passes (release run record, sections 6 and 8).
source flow/common.tcl

read_db $build/7_eco.odb
set block [ord::get_db_block]
set round $::env(ROUND)

# A round with no net over the rule leaves the database as it is.
set before [check_antennas]
if {$before == 0} {
  puts "antenna: round $round, no net over the rule"
  check_antennas -report_file $reports/antennas_eco.rpt
} else {
  # repair_antennas places each diode beside its gate clear of fixed cells
  # only, and its legaliser may then move the placed cells that a diode
  # overlaps, whose wires no longer meet their pins. Every cell is therefore
  # locked for the repair, so that a diode takes a free site and only a diode
  # that finds none is legalised; the placement status is restored afterwards.
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations $inst [$inst getLocation]
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -allow_congestion
  set moved 0
  set diodes 0
  foreach inst [$block getInsts] {
    if {[dict exists $status $inst]} {
      $inst setPlacementStatus [dict get $status $inst]
      if {[dict get $locations $inst] ne [$inst getLocation]} {
        incr moved
      }
    } else {
      incr diodes
    }
  }
  puts "antenna: round $round, $before nets over the rule, $diodes diodes, $moved placed cells moved"
  if {$moved > 0} {
    error "antenna: the repair moved $moved placed cells"
  }

  set_thread_count $::env(ROUTE_CORES)
  detailed_route_again -output_drc $reports/eco_drc.rpt -droute_end_iter 30 -verbose 1

  set stream [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  set after [check_antennas -report_file $reports/antennas_eco.rpt]
  puts "antenna: round $round, $markers detailed-routing violations, $after nets over the rule"

  write_db $build/7_eco.odb
}
