# ===========================================================================
# fall_arc.tcl : probe of the shortest core_clk paths of the top's view
# ===========================================================================
# Loads the routed top as flow/abstract.tcl does for its slow view (the SDC
# without its port drivers, the slow SPEF) and lists the clock sinks of
# core_clk with the earliest rising and falling arrivals, so that the view's
# min_clock_tree_path figures can be traced to their sinks. The falling
# arrival is given from the falling edge, half a period after the rising one.
# Run from the checkout, with the environment of the flow's abstract stage:
#   BLOCK=btm_top BLOCK_DIR=<build>/btm_top CORNERS=slow SDC=<func and ports SDC>
#   MACRO_LEFS=<engine abstract> MACRO_SLOW_LIBS=<engine slow view>
#   openroad -exit runs/fall_arc.tcl
source flow/common.tcl
read_db $build/8_final.odb
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [lindex $::env(SDC) 0]
foreach sdc [lrange $::env(SDC) 1 end] { read_sdc $sdc }
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
read_spef $build/8_final.slow.spef
set_propagated_clock [all_clocks]

set half [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set rows {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  lappend rows [list [get_full_name $pin] [get_property $cell ref_name] \
    [get_property $pin arrival_min_rise] \
    [expr {[get_property $pin arrival_min_fall] - $half}] \
    [get_property $pin arrival_max_rise] \
    [expr {[get_property $pin arrival_max_fall] - $half}]]
}
puts "core_clk sinks: [llength $rows]"
foreach row [lrange [lsort -real -index 2 $rows] 0 5] {
  puts [format "earliest rise  %-50s %-28s rise %.3f fall %.3f (latest %.3f %.3f)" {*}$row]
}
foreach row [lrange [lsort -real -index 3 $rows] 0 5] {
  puts [format "earliest fall  %-50s %-28s rise %.3f fall %.3f (latest %.3f %.3f)" {*}$row]
}
foreach index {4 5} edge {rise fall} {
  set row [lindex [lsort -real -decreasing -index $index $rows] 0]
  puts [format "latest %s    %-50s %-28s rise %.3f fall %.3f (latest %.3f %.3f)" $edge {*}$row]
}
# The view's min_clock_tree_path and max_clock_tree_path figures, for the
# comparison with the arrivals above
set file [open $build/views/slow.lib]
set text [read $file]
close $file
set start [string first {pin("core_clk")} $text]
if {$start < 0} {
  puts "view: core_clk pin NOT FOUND"
} else {
  set block [string range $text $start [expr {$start + 900}]]
  set values [regexp -all -inline {values\("([0-9.]+)"\)} $block]
  if {[llength $values] != 8 || ![regexp {min_clock_tree_path.*max_clock_tree_path} $block]} {
    puts "view: clock tree paths NOT PARSED"
  } else {
    puts [format "view min_clock_tree_path rise %s fall %s, max_clock_tree_path rise %s fall %s" \
      [lindex $values 1] [lindex $values 3] [lindex $values 5] [lindex $values 7]]
  }
}
