# ===========================================================================
# eco.tcl : reroute of the nets left with routing violations
# ===========================================================================
source flow/common.tcl

read_db $build/7_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

set passes 30
set nets [violation_nets $reports/route_drc.rpt]
puts "eco: [llength $nets] nets with routing violations"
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
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $passes -verbose 1
} else {
  file copy -force $reports/route_drc.rpt $reports/eco_drc.rpt
}

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
# Slew and capacitance judged on the extracted wires came out over the SDC's
# and the macros' limits on a few long nets that repair on global-route
# parasitics had met. repair_design here sees no parasitics of its own and
# left them, so each net that the check before this stage lists gets a
# buf_8 beside its driver. Only the new cells may move, and every net whose
# pins changed or moved is routed again.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]
    }]
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set stream [open $reports/eco_nets.txt]
set nets {}
foreach name [split [string trim [read $stream]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of the electrical check is not in the database"
  }
  lappend nets $net
}
close $stream
# A net driven by a port gets its buffer beside the port.
puts "eco: [llength $nets] nets over a slew or capacitance limit"

# Hold was repaired on global-route parasitics. Each endpoint that the
# check lists within 0.03 ns of a hold miss on the extracted wires gets a
# dlygate4sd3_1 in front of it, where its setup slack leaves 1.5 ns for it.
set stream [open $reports/eco_holds.txt]
set holds {}
foreach line [split [string trim [read $stream]] "\n"] {
  if {$line eq ""} continue
  lassign $line pin hold setup
  if {$setup > 1.5} {
    lappend holds $pin
  } else {
    puts [format "eco: hold at %s (%.3f ns) left, with %.3f ns of setup slack" $pin $hold $setup]
  }
}
close $stream
puts "eco: [llength $holds] endpoints given a hold delay"

if {[llength $nets] || [llength $holds]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  set pins [net_pins]
  global_route -start_incremental
  foreach net $nets {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
      }
    }
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_8 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_buffer_ -net_name eco_net_
  }
  foreach pin $holds {
    set found [sta::find_pin $pin]
    set iterm [expr {$found eq "NULL" || $found eq "" ? "NULL" : [sta::sta_to_db_pin $found]}]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "eco: pin $pin of the hold check is not in the database"
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins [list $pin] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_eco_ -net_name hold_eco_net_
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set rerouted 0
  dict for {name terms} [net_pins] {
    if {[dict exists $pins $name] && [dict get $pins $name] eq $terms} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental
  puts "eco: $rerouted nets routed again after the repair"
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $passes -verbose 1
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The antenna rounds run in sessions of their own (antenna.tcl).

set stream [open $reports/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "eco: $markers detailed-routing violations after the reroute"

write_db $build/7_eco.odb
