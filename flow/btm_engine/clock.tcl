# ===========================================================================
# clock.tcl : engine tree, ring macro clocks beside their registers
# ===========================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Ring macro clock pins
# ---------------------------------------------------------------------------
# The tree builder would give the four macro clock pins a tree of their own,
# balanced coarsely against the registers that send the macros their address
# and capture their read data. They leave the clock net for the build, and
# each is hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^clk[01]$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# Clusters of 16 registers within 60 um keep each leaf net near 0.1 pF, so
# that the clock pins' slew stays within the typical corner's 150 ps. At 40
# registers the leaves reached 260 ps there.
# The tree builder's dummy loads are left out. In the release 1.4 flow its 22
# dummy inverters hung on leaf nets, where the branch-register step took them
# for branches and gave 165 registers a buffer of their own (trial E_main).
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load -repair_clock_nets

# The far-sink moves and the branch-register buffers of the top are not
# needed here. Without dummy loads and without them, the worst register clock
# pin saw 0.127 ns of slew at the typical corner on release 1.4's placement,
# against the limit of 0.150 ns (trial E6).

# ---------------------------------------------------------------------------
# Macro clock leaves
# ---------------------------------------------------------------------------
# A leaf buffer of the ungated tree is one that drives flop clock pins and
# reaches the clock port through clock buffers alone.
proc ungated_leaf {inst} {
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  set drives_flops 0
  foreach load [$output getITerms] {
    if {[string match sky130_fd_sc_hd__sdf* [[[$load getInst] getMaster] getName]]} {
      set drives_flops 1
    }
  }
  if {!$drives_flops} {
    return 0
  }
  set net [[$inst findITerm A] getNet]
  while {![llength [$net getBTerms]]} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] && [ungated_leaf $inst]} {
    lappend leaves $inst
  }
}
puts "clock: [llength $leaves] ungated leaf buffers"

# Each macro clock pin gets a copy of the nearest ungated leaf buffer, fed
# from the net above it and placed 6 um outside the macro edge beside the
# pin, so that it sees the clock when the nearby registers do.
set offset [expr {round(6.0 * $dbu)}]
foreach iterm $macro_clocks {
  set macro   [$iterm getInst]
  set outline [$macro getBBox]
  set box     [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest  ""
  set shortest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$shortest eq "" || $distance < $shortest} {
      set nearest  $leaf
      set shortest $distance
    }
  }

  set to_edge [dict create \
    west  [expr {$x - [$outline xMin]}] east  [expr {[$outline xMax] - $x}] \
    south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
  switch [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0] {
    west  { set x [expr {[$outline xMin] - $offset}] }
    east  { set x [expr {[$outline xMax] + $offset}] }
    south { set y [expr {[$outline yMin] - $offset}] }
    north { set y [expr {[$outline yMax] + $offset}] }
  }

  set name   [string map {/ _} "[$macro getName]_[[$iterm getMTerm] getName]_clock_0"]
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  $iterm connect $output
  puts [format "clock: %s/%s beside %s, %.0f um away" [$macro getName] \
    [[$iterm getMTerm] getName] [$nearest getName] [expr {$shortest / double($dbu)}]]
}

# The macro clock copies load the nets above the leaves; a net whose loads
# see more than 0.70 ns of slew at the slow corner is split. Without the
# split, the input of u_ring_even's clk0 copy saw 0.769 ns against the SDC's
# 0.75 (trial E5).
split_clock_nets 0.70 2 extent

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------
# On release 1.4's placement the release 1.4 tree stage left the registers
# 0.651 ns apart at ss and the port registers from 0.168 ns before to
# 0.405 ns after the mean arrival (trial E_main), and without this step the
# tree of this script left them 0.680 ns apart, -0.139 to +0.370 ns (trial
# E2). Balanced on the timer's arrivals, with the macro clock pins as points
# of their own, the registers were 0.268 ns apart and the port registers
# within -0.100 to +0.126 ns (trial E6). The tree builder's own 15 delay
# buffers stay: taken out first, the latest point came later and the step
# needed 91 buffers (trial E4).
balance_clock core_clk [dict create clk0:* 0.0 clk1:* 0.0] 0.20 sky130_fd_sc_hd__clkbuf_8 0.10 6
