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
# Gated trees
# ---------------------------------------------------------------------------
# The dispatch registers on the engine ports hang from the dispatch clock
# gate's tree, whose leaves the trim leaves early: in release 1.0 they lay
# up to 0.44 ns before the mean arrival on extracted wires, and one of them
# 0.622 ns at sign-off. A clkbuf_8 ahead of the gate moves them by about
# 0.21 ns at the slow corner (release run record, section 19).
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [list u_dispatch/u_dispatch_gate/u_cell/CLK] \
  -buffer_name dispatch_gate_delay -net_name dispatch_gate_delay_net

# Other gated trees can lie as early. In the release 1.2 top the lookup
# clock gate's 220 registers lay 0.74 ns before the mean of all core_clk
# registers at this stage, after two trim rounds, and the head of one scan
# chain among them, 0.70 ns before the mean at sign-off, failed the port
# register skew (release 1.2 run record, section 4). Each round puts one
# more clkbuf_8 ahead of every clock gate whose registers' mean lies more
# than 0.2 ns before the mean of all registers of its clock, six rounds at
# most. This comes ahead of the engine edges, which are balanced against
# the top's registers on them, among them the merge unit's gated entries.
proc clock_sink_pins {net} {
  set pins {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|buf|clkinv|inv)_} $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# {gate offset} for every clock gate with registers, at the slow corner
proc gate_offsets {} {
  estimate_parasitics -placement
  foreach clock [all_clocks] {
    set means([get_name $clock]) [mean [lmap pin [all_registers -clock $clock -clock_pins] {
      get_property $pin arrival_max_rise}]]
  }
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {__(sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} continue
    set sinks [clock_sink_pins [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set clock [get_name [lindex [get_property [get_pins [lindex $sinks 0]] clocks] 0]]
    set gated [mean [lmap name $sinks {get_property [get_pins $name] arrival_max_rise}]]
    lappend offsets $inst [expr {$gated - $means($clock)}] [llength $sinks]
  }
  return $offsets
}

for {set round 1} {$round <= 6} {incr round} {
  set delayed 0
  foreach {inst offset count} [gate_offsets] {
    if {$offset >= -0.2} continue
    puts [format "clock: round %d, %s (%d registers) %+.3f ns from its clock's mean, delayed" \
      $round [$inst getName] $count $offset]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [list [$inst getName]/CLK] \
      -buffer_name gate_delay_ -net_name gate_delay_net_
    incr delayed
  }
  if {!$delayed} break
}
foreach {inst offset count} [gate_offsets] {
  puts [format "clock: %s (%d registers) %+.3f ns from its clock's mean" [$inst getName] $count $offset]
}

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

# Clock arrival at each engine's registers less that at the top's registers
# on its edge, at the slow corner
proc edge_offsets {insertion} {
  estimate_parasitics -placement
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set arrival [expr {[get_property [get_pins [$inst getName]/core_clk] arrival_max_rise] + $insertion}]
    set latencies [lmap name [edge_registers $inst] {get_property [get_pins $name/CLK] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "clock: %s registers at %.3f ns, its top edge registers (%d) at %.3f ns, offset %+.3f ns" \
      [$inst getName] $arrival [llength $latencies] $mean [expr {$arrival - $mean}]]
    lappend offsets $inst [expr {$arrival - $mean}]
  }
  return $offsets
}

# The tree builder reads the insertion delay as a wire length and leaves the
# engines 0.6 to 1.6 ns early. Each round puts one more clkbuf_8, about 0.2 ns
# at the slow corner, in front of every engine clock pin still more than
# 0.1 ns early, twelve rounds at most.
for {set round 1} {$round <= 12} {incr round} {
  set delayed 0
  foreach {inst offset} [edge_offsets $insertion] {
    if {$offset >= -0.10} continue
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [list [$inst getName]/core_clk] \
      -buffer_name [$inst getName]_clock_$round -net_name [$inst getName]_clock_net_$round
    incr delayed
  }
  if {!$delayed} break
}
edge_offsets $insertion

# The top trial's dispatch clock net (clknet_1_1_0 of u_dispatch/dispatch_clk),
# which the far-sink copies and the leaf trim load with long branches, read
# 0.77 ns of slew at the slow corner on extracted wires against the SDC's
# 0.75 (release run record, section 14). A net whose loads see more than
# 0.70 ns at the slow corner on placement estimates is split, as in the
# engine.
split_clock_nets 0.70 2
