# ===========================================================================
# sta_load.tcl : one corner of a flat design, with parasitics and SDC
# ===========================================================================
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# ---------------------------------------------------------------------------
# Parasitics, each level's at its instances
# ---------------------------------------------------------------------------
foreach {instance spef} $::env(SPEF) {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
if {[llength $::env(SPEF)]} {
  report_parasitic_annotation -report_unannotated
  foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
      puts "UNLOADED [get_full_name $port]"
    }
  }

  # The clock tree's dummy loads drive no net
  foreach pin [get_pins -quiet -hierarchical -filter "direction == output" *] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
      puts "UNLOADED [get_full_name $pin]"
    }
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Once the tree is built, the SDC's port budgets count from the registers'
# mean clock arrival, and clocks are propagated.
if {$::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# The ring macro has a typical view only. The engine's SDC gives it twice the
# derate, which the top's SDC cannot reach, so a flat run sets it here.
set macros [get_lib_cells -quiet */sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $macros]} {
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late  1.10 -cell_delay $macros
}
