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
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 60 \
  -repair_clock_nets

# The engine's leaves are not trimmed. With the far-sink moves and the branch
# buffers, the trim delayed 264 and then 285 of 445 leaves, and its 549
# clkbuf_4 crowded the strip, where the router left 91 violations. Without
# it, the port registers lay 0.05 ns before to 0.29 ns after the mean of all
# registers at the slow corner (placement estimates), within the 0.5 ns that
# the clock check allows them (release run record, section 11).
gather_far_sinks 100
buffer_branch_registers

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
  if {[string match clock_sink_* [$inst getName]]} continue
  if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] && [ungated_leaf $inst]} {
    lappend leaves $inst
  }
}
puts "clock: [llength $leaves] ungated leaf buffers"

# Each macro clock pin gets a copy of the nearest ungated leaf buffer and of
# the trim buffers ahead of it, fed from the net above them and placed 6 um
# outside the macro edge beside the pin, so that it sees the clock when the
# nearby registers do. The port-0 clock pins lie 600 um from any leaf. Fed
# from a trim buffer's output, that wire slowed the leaf behind it and left
# a result register 0.58 ns after the port registers' mean.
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

  set chain  [list $nearest]
  set source [[$nearest findITerm A] getNet]
  while {1} {
    set driver NULL
    foreach candidate [$source getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clock_trim_* [$driver getName]]} break
    set chain  [linsert $chain 0 $driver]
    set source [[$driver findITerm A] getNet]
  }

  set stage 0
  foreach cell $chain {
    set name   [string map {/ _} "[$macro getName]_[[$iterm getMTerm] getName]_clock_$stage"]
    set buffer [odb::dbInst_create $block [$cell getMaster] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block ${name}_net]
    $source setSigType CLOCK
    [$buffer findITerm X] connect $source
    incr stage
  }
  $iterm connect $source
  puts [format "clock: %s/%s beside %s, %.0f um away" [$macro getName] \
    [[$iterm getMTerm] getName] [$nearest getName] [expr {$shortest / double($dbu)}]]
}

# The macro clock copies and the far-sink copies load the nets above the
# leaves; a net whose loads see more than 0.70 ns of slew at the slow corner
# is split.
split_clock_nets 0.70 2 extent
