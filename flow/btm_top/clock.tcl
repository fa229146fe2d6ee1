# ===========================================================================
# clock.tcl : top tree balanced against the engines' insertion delay
# ===========================================================================
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# Each engine's slow view states the latency from its clock pin to its
# registers (max_clock_tree_path), and the tree builder feeds the engine pins
# that much ahead of the top's own registers.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 60 \
  -repair_clock_nets

gather_far_sinks 100
buffer_branch_registers
trim_leaves 0.10 2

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

# The engine registers' mean clock latency at the slow corner, which its
# views give beside the Liberty
set view [open [file rootname [lindex $::env(MACRO_SLOW_LIBS) 0]].latency]
if {![regexp -line {^core_clk ([-0-9.]+)$} [read $view] -> insertion]} {
  error "clock: the engine's views give no core_clk latency"
}
close $view
puts "clock: engine registers at $insertion ns from the engine's clock pin"

# Clock arrival at each engine's registers less the mean arrival at the
# top's own core-clock registers, at the slow corner. Port budgets count from
# each level's mean arrival, so the engines are balanced to the top's mean;
# the top's registers on each engine's edge are reported beside it. In the
# first release 1.3 run the tree was balanced to those edge registers, which
# lay 0.41 to 0.54 ns after the top's mean at the tree stage, and the engine
# flops of u_engine0 ended 0.550 ns after the top's mean at ss on extracted
# wires (clock-tree check, within 0.3).
proc edge_offsets {insertion} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk slow]
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set arrival [expr {[get_property [get_pins [$inst getName]/core_clk] arrival_max_rise] + $insertion}]
    set latencies [lmap name [edge_registers $inst] {get_property [get_pins $name/CLK] arrival_max_rise}]
    set edge [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "clock: %s registers at %.3f ns, the top's registers at %.3f ns (its edge registers, %d, at %.3f ns), offset %+.3f ns" \
      [$inst getName] $arrival $mean [llength $latencies] $edge [expr {$arrival - $mean}]]
    lappend offsets $inst [expr {$arrival - $mean}]
  }
  return $offsets
}

# The dispatch registers on the engine ports hang from the dispatch clock
# gate's tree, whose leaves the trim leaves early: in release 1.0 they lay
# up to 0.44 ns before the mean arrival on extracted wires, and one of them
# 0.622 ns at sign-off. A clkbuf_8 ahead of the gate moves them by about
# 0.21 ns at the slow corner (release run record, section 19).
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [list u_dispatch/u_dispatch_gate/u_cell/CLK] \
  -buffer_name dispatch_gate_delay -net_name dispatch_gate_delay_net

# The top trial's dispatch clock net (clknet_1_1_0 of u_dispatch/dispatch_clk),
# which the far-sink copies and the leaf trim load with long branches, read
# 0.77 ns of slew at the slow corner on extracted wires against the SDC's
# 0.75 (release run record, section 14). A net whose loads see more than
# 0.70 ns at the slow corner on placement estimates is split, as in the
# engine.
split_clock_nets 0.70 2

# The tree builder reads the insertion delay as a wire length and leaves the
# engines 0.6 to 1.6 ns early. Each round puts one more clkbuf_8, about 0.2 ns
# at the slow corner, in front of every engine clock pin still early, twelve
# rounds at most. The engines are left up to 0.2 ns late here, because the
# top's mean rises by about 0.28 ns at ss from this stage to the extracted
# wires and the engine pins by less (release 1.3 run record, section 5).
for {set round 1} {$round <= 12} {incr round} {
  set delayed 0
  foreach {inst offset} [edge_offsets $insertion] {
    if {$offset >= 0.0} continue
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [list [$inst getName]/core_clk] \
      -buffer_name [$inst getName]_clock_$round -net_name [$inst getName]_clock_net_$round
    incr delayed
  }
  if {!$delayed} break
}
edge_offsets $insertion
