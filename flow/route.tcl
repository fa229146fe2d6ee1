# ===========================================================================
# route.tcl : global routing, antenna repair and detailed routing
# ===========================================================================
# Hold is repaired at all three corners. The top's bin-table paths met
# hold at the slow and fast corners and missed it by 0.114 ns at the
# typical one.
set ::env(CORNERS) "slow typical fast"
source flow/common.tcl

read_db $build/6_cts.odb
set ::clock_tree_built 1
read_constraints {estimate_parasitics -placement}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
# Capacity is held back only on met1 and met2, where pin access crowds the
# detailed router. The engine's logic fills a strip along its pin edge, where
# even small adjustments left the global router with overflow. Without the
# adjustment on met1, the engine's detailed router met 33,000 met1 shorts in
# its first pass, with 44% of the wire on met1. At the top,
# adjustments of 0.3, 0.2 and 0.1 left the router still in its overflow
# rounds after 24 of them (12 minutes), and those below converged in 18 s.
# The adjustments are set here rather than before placement, because the
# placer reads them too and would inflate every cell.
# The clock tree builder gives each tree's root nets a non-default rule of
# double width and spacing. With the dispatch gate's delay buffer in the
# top's tree, the global router's second pass stopped on one of those nets,
# u_beam_writer's entry clock 30, with a heap underflow in its 3D maze
# routing (GRT-0183). The top's clock nets are routed on the default rule.
if {$::env(BLOCK) eq "btm_top"} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "route: $cleared nets put on the default rule"
}

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer

set adjustments [dict get {
  btm_engine {met1 0.10 met2 0.05 met3 0.00 met4 0.00}
  btm_top    {met1 0.10 met2 0.10 met3 0.00 met4 0.00 met5 0.00}
} $::env(BLOCK)]
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router counts no vertical capacity in a routing cell that a macro
# covers in part, and the macros' top edges lie 0.8 um into such a row of
# cells, where their port-0 pins are. Overflow is accepted there, on up to
# 30 edges (24 in the engine's trial with a 25 um far strip), and the
# detailed router must then finish clean. The
# report can also list a cell one track over where the router's own total
# is 0, as the top's did, so a few of those are accepted too. Any other
# overflow stops the run before detailed routing.
proc macro_edge_overflow {report limit away_limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend edges [expr {[[$inst getBBox] yMin] / double($dbu)}] [expr {[[$inst getBBox] yMax] / double($dbu)}]
    }
  }
  set count 0
  set away 0
  if {![file exists $report]} {
    puts "route: no overflow"
    return
  }
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
    incr count
    set beside 0
    foreach edge $edges {
      if {$edge > $y0 && $edge < $y1} {
        set beside 1
      }
    }
    if {!$beside} {
      puts "route: overflow at ($x0, $y0) - ($x1, $y1) lies away from the macro edges"
      incr away
    }
  }
  close $stream
  if {$away > $away_limit} {
    error "route: $away overflowed routing cells away from the macro edges, more than $away_limit"
  }
  if {$count > $limit} {
    error "route: $count overflowed routing cells, more than $limit"
  }
  puts "route: $count overflowed routing cells, $away of them away from the macro edges"
}

# The engine's strip overflowed by one track in a column of ten routing
# cells along a supply strap beside its control pins, which the detailed
# router must then finish clean as well.
set away_limit [dict get {btm_engine 10 btm_top 5} $::env(BLOCK)]
set edge_limit 30

global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose \
  -allow_congestion
macro_edge_overflow $reports/congestion.rpt $edge_limit $away_limit

# ---------------------------------------------------------------------------
# Repair on global-route parasitics
# ---------------------------------------------------------------------------
# Slews extracted after detailed routing came out up to 10% over the limit
# that repair with a 10% margin had met here, so the margin is 30%. At the
# top, nets of 1.3 to 1.4 mm that this margin had left unbuffered came out
# at 0.75 to 1.3 ns of slew at sign-off, after the antenna rounds had put
# 11 to 22 diodes on each (release run record, section 14), so the top's
# margin is 50%.
set slew_margin [dict get {btm_engine 30 btm_top 50} $::env(BLOCK)]
estimate_parasitics -global_routing
repair_design_released -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement

# The repaired layout is routed again in full and judged again. An
# incremental route of the repaired nets has no congestion iterations, and
# in the engine it stopped on the edges beside the macro pins (GRT-0232).
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_repaired.rpt -verbose \
  -allow_congestion
macro_edge_overflow $reports/congestion_repaired.rpt $edge_limit $away_limit

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The margin of 30% leaves room for the detours of detailed routing. The
# reroute of the repaired nets meets the same macro-edge cells as above.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $reports/antennas_global.rpt

estimate_parasitics -global_routing
report_tns
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
# The thread count is pinned, because the router's result depends on it.
# The engine's router came down from 20,293 violations to 463 in nine
# passes, by about a fifth a pass at the end, so it stops after 20 and the
# ECO stage routes the nets that are left afresh.
set_thread_count $::env(ROUTE_CORES)
set passes 20
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
  -droute_end_iter $passes -verbose 1

# Nets that the detailed router lengthened can break the antenna rule again.
# The antenna stage after the ECO repairs them on the saved database, so
# that a run can start again from the routed block (antenna.tcl).

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
check_antennas -report_file $reports/antennas.rpt

set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set report [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "route: $markers detailed-routing violations"

report_design_area
write_db $build/7_route.odb
