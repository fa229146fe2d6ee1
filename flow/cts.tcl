# ===========================================================================
# cts.tcl : clock tree, post-tree repair and legalisation
# ===========================================================================
# Hold is repaired at all three corners. The top's bin-table paths met
# hold at the slow and fast corners and missed it by 0.114 ns at the
# typical one.
set ::env(CORNERS) "slow typical fast"
source flow/common.tcl

read_db $build/5_place.odb
read_constraints
estimate_parasitics -placement

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ---------------------------------------------------------------------------
# Clock buffers
# ---------------------------------------------------------------------------
# The tree is sized at the first corner loaded, the slow one. Buffers below
# clkbuf_8 are left out, to keep the clock pins' slew low at that corner.
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# ---------------------------------------------------------------------------
# Leaf trim
# ---------------------------------------------------------------------------
# The tree builder leaves some leaf clusters 0.3 to 0.6 ns ahead of the rest
# of their clock at the slow corner. The leaf at the 90th percentile of each
# clock sets the target, and each round delays every leaf still more than
# the tolerance ahead of it by one more clkbuf_4 on its input, about 0.2 ns
# there. A median target left the engine's dispatch registers 0.64 ns after
# the mean arrival, where port registers may be 0.5 ns off it. A leaf buffer
# is one that drives flop clock pins and no further clock cells.
proc leaf_arrivals {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set arrivals {}
    set branches 0
    foreach load [$output getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[string match sky130_fd_sc_hd__sdf* $master] && [[$load getMTerm] getName] eq "CLK"} {
        set pin [get_pins [[$load getInst] getName]/CLK]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        lappend arrivals [get_property $pin arrival_max_rise]
      } elseif {[regexp {__(clkbuf|sdlclkp|dlclkp)_} $master] && ![$load isOutputSignal]} {
        incr branches
      }
    }
    if {[llength $arrivals] && !$branches} {
      dict lappend leaves $clock [list $inst [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
  }
  return $leaves
}

proc trim_leaves {tolerance rounds} {
  dict for {clock entries} [leaf_arrivals] {
    set means [lsort -real [lmap entry $entries {lindex $entry 1}]]
    set target($clock) [lindex $means [expr {int(0.9 * ([llength $means] - 1))}]]
    puts [format "clock trim: %s has %d leaves from %.3f to %.3f ns, median %.3f ns" $clock \
      [llength $means] [lindex $means 0] [lindex $means end] [lindex $means [expr {[llength $means] / 2}]]]
  }

  for {set round 1} {$round <= $rounds} {incr round} {
    set delayed 0
    dict for {clock entries} [leaf_arrivals] {
      foreach entry $entries {
        lassign $entry inst mean
        if {$target($clock) - $mean <= $tolerance} continue
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [list [$inst getName]/A] \
          -buffer_name clock_trim_${round}_ -net_name clock_trim_net_${round}_
        incr delayed
      }
    }
    puts "clock trim: round $round, $delayed leaves delayed"
    if {!$delayed} break
  }

  dict for {clock entries} [leaf_arrivals] {
    set means [lmap entry $entries {lindex $entry 1}]
    puts [format "clock trim: %s leaves from %.3f to %.3f ns, target %.3f ns" $clock \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target($clock)]
  }
}

# ---------------------------------------------------------------------------
# Far sinks
# ---------------------------------------------------------------------------
# The tree builder can leave a register or a clock gate in a leaf cluster
# far from it. In the top, one dispatch register sat 529 um from its leaf
# buffer and saw 192 ps of clock slew at the typical corner against the limit
# of 150, and clock gates of the beam writer sat up to 520 um from theirs.
# Each sink more than the given distance from its leaf buffer moves to the
# nearest leaf buffer below the same clock gate or port and as many clock
# buffers deep, where that one is at most half as far. The block's clock
# script calls this ahead of the branch buffers and the leaf trim.
proc clock_root {inst} {
  set depth 0
  while {[regexp {__(clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    incr depth
    if {$driver eq "NULL"} {
      return [list [$net getName] $depth]
    }
    set inst $driver
  }
  return [list [$inst getName] $depth]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# A copy of a clock buffer or inverter at x, y in database units, fed from
# the original's input; returns the copy's output net, which has no load yet.
proc copy_clock_buffer {inst name x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [$inst getMaster] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [output_iterm $buffer] connect $net
  return $net
}

proc gather_far_sinks {distance} {
  set dbu       [[ord::get_db_block] getDbUnitsPerMicron]
  set leaves    [dict create]
  set leaf_nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {__(clkbuf|clkinv)_} [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    set sinks {}
    set branches 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set cell [$load getInst]
      if {[regexp {__(clkbuf|clkinv)_} [[$cell getMaster] getName]]} {
        if {[output_net $cell] ne "NULL"} {
          incr branches
        }
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        lappend sinks $load
      }
    }
    if {$branches || ![llength $sinks]} continue
    dict lappend leaves [clock_root $inst] [list $inst $net $sinks]
    dict set leaf_nets $inst 1
  }

  set moved    0
  set stranded [dict create]
  dict for {root entries} $leaves {
    foreach entry $entries {
      lassign $entry inst net sinks
      lassign [$inst getLocation] x y
      foreach sink $sinks {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        set far [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double($dbu)}]
        if {$far <= $distance} continue
        set nearest $far
        set target NULL
        foreach other $entries {
          lassign [[lindex $other 0] getLocation] other_x other_y
          set near [expr {(abs($sink_x - $other_x) + abs($sink_y - $other_y)) / double($dbu)}]
          if {$near < $nearest} {
            set nearest $near
            set target [lindex $other 1]
          }
        }
        if {$target ne "NULL" && $nearest <= $far / 2} {
          $sink disconnect
          $sink connect $target
          incr moved
        } else {
          dict lappend stranded $inst $sink
        }
      }
    }
  }

  # A far sink that no leaf lies near, and a far clock gate on a net that
  # also feeds clock buffers, gets a copy of its driver beside it, fed from
  # the driver's own input. The long wire then hangs on the net above, and
  # the sink stays as many buffers deep.
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {__(clkbuf|clkinv)_} [[$inst getMaster] getName]] || [dict exists $leaf_nets $inst]} continue
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || ![regexp {__(sdlclkp|dlclkp)_} [[[$load getInst] getMaster] getName]]} continue
      lassign [[$load getInst] getLocation] sink_x sink_y
      if {(abs($sink_x - $x) + abs($sink_y - $y)) / double($dbu) > $distance} {
        dict lappend stranded $inst $load
      }
    }
  }

  set copies 0
  dict for {inst sinks} $stranded {
    foreach sink $sinks {
      set net [copy_clock_buffer $inst clock_far_[incr copies] {*}[[$sink getInst] getLocation]]
      $sink disconnect
      $sink connect $net
    }
  }
  puts "clock: $moved registers and clock gates moved to a nearer leaf of their clock,\
    $copies given a copy of their driver"
}

# ---------------------------------------------------------------------------
# Registers on branch nets
# ---------------------------------------------------------------------------
# The tree can leave a register on a net that also feeds clock buffers, far
# from its driver. One such register in the engine, 290 um from its clkbuf_16,
# saw 205 ps of clock slew at the typical corner against the limit of 150.
# Each gets a clkbuf_4 of its own beside it, one stage deep like the leaf
# buffers around it. The block's clock script calls this ahead of the leaf
# trim, so that the trim sees these buffers. Added after it, one of them left
# an engine port register 0.57 ns after the mean arrival.
proc buffer_branch_registers {} {
  set clock_cells {__(clkbuf|clkinv|sdlclkp|dlclkp)_}
  set stranded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $clock_cells [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set registers {}
      set branches 0
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        if {[regexp $clock_cells [[[$load getInst] getMaster] getName]]} {
          incr branches
        } elseif {[[$load getMTerm] getName] eq "CLK"} {
          lappend registers [$load getInst]
        }
      }
      if {$branches} {
        lappend stranded {*}$registers
      }
    }
  }
  estimate_parasitics -placement
  foreach register $stranded {
    lassign [$register getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [list [$register getName]/CLK] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clock_sink_ -net_name clock_sink_net_
  }
  puts "clock: [llength $stranded] registers on branch nets given a buffer of their own"
}

# ---------------------------------------------------------------------------
# Overloaded clock nets
# ---------------------------------------------------------------------------
# The far-sink copies and the macro clock copies hang on the net above their
# leaf, so that one net can carry many long wires. Without the leaf trim, one
# engine net with 21 loads, 10 of them far copies, saw 0.79 ns of slew at the
# slow corner against the SDC's 0.75. A clock buffer whose loads see more
# than the given slew gets a copy of itself, fed from its own input, which
# takes one half of its loads and sits at their centre. The farther half by
# distance from the buffer serves the top. In the engine that half held
# leaves 400 um on either side of the buffer, and the copy between them
# drove 1,000 um of wire at 0.71 ns of slew, which left bist_select 0.502 ns
# after the mean at sign-off. There the loads are halved across their wider
# extent instead, and the copy takes the half whose centre lies farther from
# the buffer. Those loads stay as many buffers deep.
proc split_clock_nets {limit rounds {halves distance}} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set split 0
    foreach inst [$block getInsts] {
      if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
      set net [output_net $inst]
      if {$net eq "NULL" || [$inst findITerm A] eq "NULL"} continue
      lassign [$inst getLocation] x y
      set worst 0.0
      set loads {}
      foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        set load [sta::sta_to_db_pin $pin]
        lassign [[$load getInst] getLocation] load_x load_y
        lappend loads [list $load [expr {abs($load_x - $x) + abs($load_y - $y)}] $load_x $load_y]
      }
      if {$worst <= $limit || [llength $loads] < 2} continue
      if {$halves eq "distance"} {
        set far [lrange [lsort -integer -index 1 $loads] [expr {[llength $loads] / 2}] end]
        set sum_x 0
        set sum_y 0
        foreach entry $far {
          incr sum_x [lindex $entry 2]
          incr sum_y [lindex $entry 3]
        }
      } else {
        set xs [lsort -integer [lmap entry $loads {lindex $entry 2}]]
        set ys [lsort -integer [lmap entry $loads {lindex $entry 3}]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 2 : 3}]
        set sorted [lsort -integer -index $axis $loads]
        set middle [expr {[llength $loads] / 2}]
        set far {}
        set far_distance 0
        foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
          set sum_x 0
          set sum_y 0
          foreach entry $half {
            incr sum_x [lindex $entry 2]
            incr sum_y [lindex $entry 3]
          }
          set centre_x [expr {$sum_x / [llength $half]}]
          set centre_y [expr {$sum_y / [llength $half]}]
          set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
          if {![llength $far] || $distance > $far_distance} {
            set far $half
            set far_distance $distance
            set far_x $sum_x
            set far_y $sum_y
          }
        }
        set sum_x $far_x
        set sum_y $far_y
      }
      set name   clock_split_[incr ::clock_splits]
      set output [copy_clock_buffer $inst $name \
        [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
      foreach entry $far {
        set load [lindex $entry 0]
        $load disconnect
        $load connect $output
      }
      puts [format "clock: %s split, %.3f ns of slew, %d of its %d loads moved to %s" \
        [$inst getName] $worst [llength $far] [llength $loads] $name]
      incr split
    }
    if {!$split} break
  }
}
set ::clock_splits 0

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
source flow/$::env(BLOCK)/clock.tcl

detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing against the built tree
# ---------------------------------------------------------------------------
# The SDC is read again once the tree stands, so that the port delays take
# the registers' mean clock arrival as their reference.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design_released -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.02

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_design_area
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
  report_clock_skew -setup -scenes $corner
  foreach clock [all_clocks] {
    set name [get_name $clock]
    report_clock_latency -clocks $name -scenes $corner
    puts [format "clock %s at %s: mean register arrival %.3f ns" \
      $name $corner [mean_clock_arrival $name $corner]]
  }
}

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/cts_hold.rpt

write_db $build/6_cts.odb
