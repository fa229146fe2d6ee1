# ===========================================================================
# clock_tree.tcl : slew and arrival at every clock network pin
# ===========================================================================
source [file join [file dirname [info script]] sta_load.tcl]

report_checks -path_delay max -format end -group_path_count 1 > $::env(REPORTS)/update.rpt

set out   [open $::env(REPORTS)/clock_pins.tsv w]
set count 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin is_hierarchical]} continue
  set cell [get_cells -of_objects $pin]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  puts $out [join [list [get_full_name $pin] [get_property $cell ref_name] [get_property $pin direction] \
    [get_property $pin is_register_clock] [join $clocks ,] [get_property $pin slew_max] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  incr count
}
close $out
puts "CLOCK_PINS $count"

# ---------------------------------------------------------------------------
# Clock arrival at each engine's clock pin
# ---------------------------------------------------------------------------
# A hierarchical pin carries no arrival, so the earliest leaf pin behind it
# stands for the engine's clock pin.
foreach instance [get_cells -quiet *] {
  if {[get_property $instance ref_name] ne "btm_engine"} continue
  set earliest ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $instance]/core_clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  puts "BOUNDARY [get_full_name $instance] $earliest"
}

# ---------------------------------------------------------------------------
# Clock buffers and inverters that drive nothing
# ---------------------------------------------------------------------------
# A buffer or inverter whose input is on a clock network and whose output
# reaches no pin or port, such as the tree builder's dummy loads and a leaf
# buffer whose registers were moved elsewhere.
set idle 0
set cells_seen {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set ref  [get_property $cell ref_name]
  if {![regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|bufinv|inv|dlygate4sd\d|dlymetal6s\d+s)_} $ref]} continue
  if {[dict exists $cells_seen $name]} continue
  dict set cells_seen $name 1
  set loads 0
  # An output without a net comes back as NULL, as the tree builder's dummy
  # loads have.
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq "" || $net eq "NULL"} continue
    incr loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
  }
  if {!$loads} {
    puts "IDLE_CLOCK_CELL $name $ref"
    incr idle
  }
}
puts "CLOCK_CELLS [dict size $cells_seen] IDLE $idle"
