# ===========================================================================
# eco.tcl : reroute of the nets left with routing violations
# ===========================================================================
source flow/common.tcl

read_db $build/7_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Nets to reroute
# ---------------------------------------------------------------------------
# The detailed router stops on a few violations that its own iterations do
# not move. Their nets lose their wires, and the router starts them afresh
# from their guides with the rest of the layout fixed around them.
proc violation_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $name
    }
  }
  close $stream
  lsort -unique $nets
}

set nets [violation_nets $reports/route_drc.rpt]
puts "eco: [llength $nets] nets with routing violations: $nets"
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of the violation report is not in the database"
  }
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
set_thread_count $::env(ROUTE_CORES)
if {[llength $nets]} {
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 30 -verbose 1
} else {
  file copy -force $reports/route_drc.rpt $reports/eco_drc.rpt
}

set stream [open $reports/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
check_antennas -report_file $reports/antennas_eco.rpt
puts "eco: $markers detailed-routing violations after the reroute"

write_db $build/7_eco.odb
