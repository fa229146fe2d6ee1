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
# Far sinks
# ---------------------------------------------------------------------------
# The tree builder can leave a register or a clock gate in a leaf cluster
# far from it. In the top, one dispatch register sat 529 um from its leaf
# buffer and saw 192 ps of clock slew at the typical corner against the limit
# of 150, and clock gates of the beam writer sat up to 520 um from theirs.
# Each sink more than the given distance from its leaf buffer moves to the
# nearest leaf buffer below the same clock gate or port and as many clock
# buffers deep, where that one is at most half as far. The top's clock
# script calls this ahead of the branch buffers and the balancing. Without
# this step and the branch buffers, the top's tree left register clock pins
# of u_reg_port within 2 ps of the typical corner's limit (release 1.5 run
# record, trial X9); the engine needs neither (trial E6).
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
  # A leaf whose sinks all moved away drives nothing now, and neither may
  # the buffers above it: in release 1.4 two engine delay buffers and three
  # of the top's clock buffers shipped so.
  set removed [remove_unloaded_clock_buffers]
  puts "clock: $moved registers and clock gates moved to a nearer leaf of their clock,\
    $copies given a copy of their driver, $removed clock buffers left without loads removed"
}

# ---------------------------------------------------------------------------
# Registers on branch nets
# ---------------------------------------------------------------------------
# The tree can leave a register on a net that also feeds clock buffers, far
# from its driver. One such register in the engine, 290 um from its clkbuf_16,
# saw 205 ps of clock slew at the typical corner against the limit of 150.
# Each gets a clkbuf_4 of its own beside it, one stage deep like the leaf
# buffers around it. The top's clock script calls this ahead of the
# balancing, so that the balancing sees these buffers.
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
# leaf, so that one net can carry many long wires. One engine net with 21
# loads, 10 of them far copies, saw 0.79 ns of slew at the slow corner
# against the SDC's 0.75. A clock buffer whose loads see more
# than the given slew gets a copy of itself, fed from its own input, which
# takes one half of its loads and sits at their centre. The farther half by
# distance from the buffer serves the top. In the engine that half held
# leaves 400 um on either side of the buffer, and the copy between them
# drove 1,000 um of wire at 0.71 ns of slew, which left bist_select 0.502 ns
# after the mean at sign-off. There the loads are halved across their wider
# extent instead, and the copy takes the half whose centre lies farther from
# the buffer. Those loads stay as many buffers deep. Without the splits, a
# net of the top's register tree saw 0.813 ns of slew at ss and the input of
# an engine macro clock copy 0.769 ns (release 1.5 run record, trials X9 and
# E5).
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
# Latency balancing on the timer's arrivals
# ---------------------------------------------------------------------------
# The tree builder balances its register tree against the sinks that it
# takes for macros, the clock gates and the engines, with chains of
# delaybuf cells that it sizes from its own delay model. In the top's trial
# of the stock tree (release 1.5 run record, trial X1) they left the clock
# gates' registers from 0.90 ns before to 1.51 ns after the mean arrival at
# the slow corner, the merge unit's output gate 1.07 ns after it, and the
# registers 2.42 ns apart. Those chains are taken out again, and the tree is
# balanced on the timer's arrivals instead.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_buffer {inst} {
  regexp {__clkbuf_} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  regexp {__(sdlclkp|dlclkp)_} [[$inst getMaster] getName]
}

proc is_register_clock {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?df} [[[$iterm getInst] getMaster] getName]]}
}

# A clock buffer out of the tree: its loads go to the net at its input.
proc remove_clock_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [output_net $inst]
  if {$output ne "NULL"} {
    foreach load [net_loads $output] {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}

proc remove_tree_delay_buffers {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_buffer $inst] && [regexp {(^|/)delaybuf_\d+_} [$inst getName]]} {
      remove_clock_buffer $inst
      incr removed
    }
  }
  puts "clock: $removed delay buffers of the tree builder taken out"
}

# Clock buffers left without loads, and then those that fed only them. A
# cell without an output net is a dummy load of the tree builder, which both
# levels now build without: taken out here, the engine's next repair_design
# stopped on a pin of one of them (signal 11 in
# sta::dbNetwork::findFlatDbNet, trial E0).
proc remove_unloaded_clock_buffers {} {
  set removed 0
  while {1} {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {__(clkbuf|clkinv)_} [[$inst getMaster] getName]]} continue
      set output [output_net $inst]
      if {$output ne "NULL" && ![llength [net_loads $output]] && ![llength [$output getBTerms]]} {
        lappend idle $inst $output
      }
    }
    if {![llength $idle]} break
    foreach {inst output} $idle {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}

# The registers below a clock net, through clock buffers and gates
proc registers_below {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[is_clock_buffer $inst] || [is_clock_gate $inst]} {
        set output [output_net $inst]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[is_register_clock $load]} {
        lappend registers $load
      }
    }
  }
  return $registers
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A balance point is a load that is delayed as a whole: a clock gate, a
# block's clock pin, a leaf buffer (one that drives registers only) or a
# register on a net that also feeds buffers. Its arrival is its registers'
# mean, or for a block the pin's arrival and the latency that its views give.
#
# A block pin with a clock buffer of its own counts at that buffer's input,
# so that delay buffers go ahead of it and drive one small input each. At
# the pin itself a clkbuf_8 drives the engine's 0.093 pF and takes 0.37 ns
# at ss, against about 0.2 ns ahead of its driver (design review, C2).
proc block_driver {inst} {
  if {![is_clock_buffer $inst] || [set output [output_net $inst]] eq "NULL"} {
    return NULL
  }
  set loads [net_loads $output]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    return [lindex $loads 0]
  }
  return NULL
}

proc balance_point {load} {
  set inst [$load getInst]
  if {[[$inst getMaster] isBlock] || [is_clock_gate $inst] || [is_register_clock $load]} {
    return 1
  }
  if {![is_clock_buffer $inst] || [block_driver $inst] ne "NULL"} {
    return 1
  }
  set output [output_net $inst]
  if {$output eq "NULL"} {
    return 1
  }
  foreach other [net_loads $output] {
    if {![is_register_clock $other]} {
      return 0
    }
  }
  return 1
}

proc point_arrival {load latencies} {
  set inst [$load getInst]
  set pin  [block_driver $inst]
  if {$pin eq "NULL" && [[$inst getMaster] isBlock]} {
    set pin $load
  }
  if {$pin ne "NULL"} {
    set driver [[[net_driver [$pin getNet]] getInst] getMaster]
    return [expr {[get_property [get_pins [pin_name $pin]] arrival_max_rise] + \
      [block_latency $latencies [[$pin getMTerm] getName] [$driver getName]]}]
  }
  if {[is_register_clock $load]} {
    set registers [list $load]
  } else {
    set registers [registers_below [output_net $inst]]
  }
  if {![llength $registers]} {
    return ""
  }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [get_property [get_pins [pin_name $register]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Arrival of every point below a net, and for each load the least delay
# that every point below it still needs to reach the target
proc collect_points {net latencies arrivals_var} {
  upvar 1 $arrivals_var arrivals
  foreach load [net_loads $net] {
    if {[balance_point $load]} {
      set arrival [point_arrival $load $latencies]
      if {$arrival ne ""} {
        dict set arrivals $load $arrival
      }
    } else {
      collect_points [output_net [$load getInst]] $latencies arrivals
    }
  }
}

proc least_need {load target arrivals} {
  if {[dict exists $arrivals $load]} {
    return [expr {$target - [dict get $arrivals $load]}]
  }
  if {[balance_point $load]} {
    return ""
  }
  set least ""
  foreach other [net_loads [output_net [$load getInst]]] {
    set need [least_need $other $target $arrivals]
    if {$need ne "" && ($least eq "" || $need < $least)} {
      set least $need
    }
  }
  return $least
}

# From the root down, each load gets as many delay buffers as every point
# below it still needs, whole steps at a branch and the nearest number at a
# point. A point left later than the target by more than half a step loses
# a delay buffer that drives it alone, and gets none back in a later round.
# Two engine points of release 1.5's top alternated between a buffer more
# and a buffer less from round to round, and the last round left them
# 0.113 ns late.
proc delay_loads {net target arrivals step cell round} {
  set added 0
  foreach load [net_loads $net] {
    set need [least_need $load $target $arrivals]
    if {$need eq ""} continue
    set point [dict exists $arrivals $load]
    set count [expr {$point ? int(floor($need / $step + 0.5)) : max(0, int(floor($need / $step)))}]
    if {$point && $count < 0} {
      set source [net_driver [$load getNet]]
      if {$source ne "NULL" && [regexp {(^|/)clock_delay_\d+_\d+$} [[$source getInst] getName]] &&
          [llength [net_loads [$load getNet]]] == 1} {
        lappend ::clock_delays_late [$source getInst]
        dict set ::clock_delays_taken [pin_name $load] 1
      }
      continue
    }
    if {$point && [dict exists $::clock_delays_taken [pin_name $load]]} {
      continue
    }
    # The chain stands beside the pin that it drives, so that the long wire
    # stays on the net above it: placed by the tool, the last buffer of an
    # engine's chain left 0.170 ns of slew on the engine's clock pin at the
    # typical corner (trial X7).
    set box [$load getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [list [pin_name $load]] -location $location \
        -buffer_name clock_delay_${round}_ -net_name clock_delay_net_${round}_
      incr added
    }
    if {!$point} {
      incr added [delay_loads [output_net [$load getInst]] [expr {$target - $count * $step}] $arrivals \
        $step $cell $round]
    }
  }
  return $added
}

# Arrivals are judged without the SDC's derates, as sign-off judges the port
# registers against the mean, and as the engine's views state its latency.
#
# Every round is timed before the next, and the last change too: a round
# that the loop did not time had left engines 0.28 to 0.31 ns past the
# target (design review, C1).
proc balance_clock {clock latencies step cell tolerance rounds} {
  set root [[ord::get_db_block] findNet $clock]
  set ::clock_delays_taken [dict create]
  unset_timing_derate
  for {set round 1} {1} {incr round} {
    # Each round is judged on legal positions, since the legaliser moves the
    # new chains: judged before it, the top's mean arrival rose by 0.1 ns
    # after the stage (trial X8).
    detailed_placement
    estimate_parasitics -placement
    set arrivals [dict create]
    collect_points $root $latencies arrivals
    set values [lsort -real [dict values $arrivals]]
    if {$round == 1} {
      set target [lindex $values end]
    }
    set early 0
    set late 0
    foreach value $values {
      if {$value < $target - $tolerance} { incr early }
      if {$value > $target + $tolerance} { incr late }
    }
    puts [format "clock balance: %s round %d, %d points from %.3f to %.3f ns, target %.3f ns, %d early and %d late" \
      $clock $round [llength $values] [lindex $values 0] [lindex $values end] $target $early $late]
    if {(!$early && !$late) || $round > $rounds} break
    # Buffers are taken out only once the round's insertions are done, since
    # the estimated parasitics do not follow a removed cell.
    set ::clock_delays_late {}
    set added [delay_loads $root $target $arrivals $step $cell $round]
    foreach inst $::clock_delays_late {
      remove_clock_buffer $inst
    }
    puts "clock balance: $added delay buffers added, [llength $::clock_delays_late] taken out"
    if {!$added && ![llength $::clock_delays_late]} break
  }
}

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
