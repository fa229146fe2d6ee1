# ===========================================================================
# finish.tcl : fill, final database, DEF, netlist and parasitics
# ===========================================================================
# All three corners are loaded, because each one's parasitics are extracted
# here for the timing views.
set ::env(CORNERS) "slow typical fast"
source flow/common.tcl

read_db $build/7_eco.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
                  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------
# global_connect skips cells marked dont_touch, such as the macro pin
# drivers, so the mark is lifted while the supply pins are joined.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops the
# detailed router's patches.
write_db  $build/8_final.odb
write_def $build/8_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} \
  $build/8_final.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Each corner is extracted with the kit's rules for its own interconnect:
# maximum at the slow corner, nominal at the typical, minimum at the fast.
set set_ups {slow max typical nom fast min}
define_process_corner -ext_model_index 0 X
dict for {corner rc} $set_ups {
  extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $build/8_final.$corner.spef
}

set ::clock_tree_built 1
read_constraints {
  dict for {corner rc} $set_ups {
    read_spef -corner $corner $build/8_final.$corner.spef
  }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_design_area
report_tns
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

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# Worst register clock-pin slew over the corners, an upper bound on the
# typical corner's
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "clock pins: worst slew %.3f ns" $worst]

report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/final_hold.rpt

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
save_image -width 1800 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $build/route.png
