# ===========================================================================
# clock.tcl : top tree balanced against the engines' insertion delay
# ===========================================================================
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# The tree builder's dummy loads are left out, so that no clock buffer or
# inverter ships without loads.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load -repair_clock_nets
remove_tree_delay_buffers

gather_far_sinks 100
buffer_branch_registers

# ---------------------------------------------------------------------------
# Engine edges
# ---------------------------------------------------------------------------
# The top's registers on each engine's ports, found through the buffers that
# placement and repair put between them
proc edge_registers {engine} {
  set registers {}
  foreach iterm [$engine getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set nets [list [$iterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || $net in $seen} continue
      lappend seen $net
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $engine} continue
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdf* $master]} {
          if {[[$other getMTerm] getName] in {D Q}} {
            lappend registers [$inst getName]
          }
        } elseif {[regexp {__(buf|clkbuf|dlygate)} $master]} {
          foreach pin [$inst getITerms] {
            if {[$pin getSigType] eq "SIGNAL"} {
              lappend nets [$pin getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# The engine registers' mean clock latency at the slow corner for each
# driver of its clock pin, which its views give beside the Liberty
set latencies [read_block_latencies [file rootname [lindex $::env(MACRO_SLOW_LIBS) 0]].latency]
dict for {name value} $latencies {
  puts "clock: engine registers at $value ns from the engine's clock pin ($name)"
}

proc engine_latency {engine latencies} {
  set driver [[[net_driver [[$engine findITerm core_clk] getNet]] getInst] getMaster]
  return [block_latency $latencies core_clk [$driver getName]]
}

# Clock arrival at each engine's registers less the mean arrival at the
# top's own core-clock registers, at the slow corner. Port budgets count from
# each level's mean arrival, so the engines are balanced to the top's mean;
# the top's registers on each engine's edge are reported beside it. In the
# first release 1.3 run the tree was balanced to those edge registers, which
# lay 0.41 to 0.54 ns after the top's mean at the tree stage, and the engine
# flops of u_engine0 ended 0.550 ns after the top's mean at ss on extracted
# wires (clock-tree check, within 0.3).
proc edge_offsets {views} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk slow]
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set arrival [expr {[get_property [get_pins [$inst getName]/core_clk] arrival_max_rise] + \
      [engine_latency $inst $views]}]
    set latencies [lmap name [edge_registers $inst] {get_property [get_pins $name/CLK] arrival_max_rise}]
    set edge [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "clock: %s registers at %.3f ns, the top's registers at %.3f ns (its edge registers, %d, at %.3f ns), offset %+.3f ns" \
      [$inst getName] $arrival $mean [llength $latencies] $edge [expr {$arrival - $mean}]]
    lappend offsets $inst [expr {$arrival - $mean}]
  }
  return $offsets
}

# The top trial's dispatch clock net (clknet_1_1_0 of u_dispatch/dispatch_clk),
# which the far-sink copies and the leaf trim load with long branches, read
# 0.77 ns of slew at the slow corner on extracted wires against the SDC's
# 0.75 (release run record, section 14). A net whose loads see more than
# 0.70 ns at the slow corner on placement estimates is split, as in the
# engine.
split_clock_nets 0.70 2 extent

# ---------------------------------------------------------------------------
# Engine pin drivers
# ---------------------------------------------------------------------------
# Each engine pin gets a clkbuf_16 of its own beside it, whose size can then
# move the engine's arrival in steps finer than a buffer's delay, here and in
# the ECO on extracted wires (eco.tcl). The tree builder had hung three of
# the four engine pins on leaf nets with three other loads (trial A).
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [[$inst findITerm core_clk] getBBox]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list [$inst getName]/core_clk] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
    -buffer_name engine_clock_ -net_name engine_clock_net_
}

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------
# Every clock gate, leaf and engine pin is delayed to the latest of them,
# the engines counted with the latency that their views give.
balance_clock core_clk $latencies 0.20 sky130_fd_sc_hd__clkbuf_8 0.10 6
balance_clock reg_clk {} 0.20 sky130_fd_sc_hd__clkbuf_8 0.10 6

# The driver of each engine pin takes the size of clkbuf_4, clkbuf_8 or
# clkbuf_16 that brings the engine nearest the top's mean. On trial A's
# routed top, a clkbuf_8 in place of a clkbuf_16 moved an engine by
# +0.11 ns at ss and a clkbuf_4 in place of a clkbuf_8 by +0.14 ns, against
# about 0.2 ns for a delay buffer.
proc size_engine_drivers {latencies} {
  set sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  detailed_placement
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk slow]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin    [$inst findITerm core_clk]
    set driver [net_driver [$pin getNet]]
    if {[llength [[$pin getNet] getITerms]] != 2 || ![is_clock_buffer [$driver getInst]]} {
      error "clock: [$inst getName]/core_clk has no clock buffer of its own"
    }
    set buffer [[$driver getInst] getName]
    set best   ""
    foreach size $sizes {
      replace_cell $buffer $size
      estimate_parasitics -placement
      set offset [expr {[get_property [get_pins [$inst getName]/core_clk] arrival_max_rise] + \
        [block_latency $latencies core_clk $size] - $mean}]
      if {$best eq "" || abs($offset) < abs($least)} {
        set best  $size
        set least $offset
      }
    }
    replace_cell $buffer $best
    puts [format "clock: %s driven by %s (%s), %+.3f ns from the mean" [$inst getName] $buffer \
      [string range $best 16 end] $least]
  }
}
size_engine_drivers $latencies
edge_offsets $latencies
