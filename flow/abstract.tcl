# ===========================================================================
# abstract.tcl : LEF and one corner's timing view of a block
# ===========================================================================
source flow/common.tcl

# The hand-off views come from the routed block. Views of the placed block,
# with estimated parasitics, let the top's constraints be judged early.
set source [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "8_final"}]
set views  [expr {$source eq "8_final" ? "views" : "views_placed"}]
read_db $build/$source.odb

# The view is written without the SDC's port drivers, because
# write_timing_model would count the clock driver into every arc.
set ::clock_tree_built 1
set ::driving_cells {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::driving_cells $args
}
read_sdc [lindex $::env(SDC) 0]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

if {$source eq "8_final"} {
  read_spef $build/8_final.$corners.spef
} else {
  estimate_parasitics -placement
}

file mkdir $build/$views
write_timing_model -scene $corners -library_name $::env(BLOCK)_$corners $build/$views/$corners.lib

# The mean clock latency of the block's registers, which the level above
# balances against its own registers. The view's max_clock_tree_path is the
# longest latency, 0.2 ns above the mean in the engine. It is read with the
# SDC's driver on each clock port, which stands for the last clock buffer of
# the level above, and counts from the first pin behind the port, as the
# project's clock-tree check does. Read with an ideal edge at the port, it
# was 2.699 ns at ss in release 1.4, and the engine's flops sat 2.812 ns
# behind that pin in the flat top, so the top's tree left them 0.11 ns
# later than it had balanced them for.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc clock_latencies {stream suffix} {
  foreach clock [all_clocks] {
    set name  [get_name $clock]
    set first ""
    foreach source [get_property $clock sources] {
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $source]]] {
        if {[get_property $pin direction] ne "input"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$first eq "" || $arrival < $first} {
          set first $arrival
        }
      }
    }
    if {$first eq ""} {
      error "abstract: no pin behind the port of clock $name"
    }
    puts $stream [format "%s%s %.4f" $name $suffix [expr {[mean_clock_arrival $name $::corners] - $first}]]
  }
}

foreach arguments $::driving_cells {
  set clocked {}
  foreach port [lindex $arguments end] {
    if {[get_full_name $port] in $clock_ports} {
      lappend clocked $port
    }
  }
  if {[llength $clocked]} {
    set_driving_cell {*}[lrange $arguments 0 end-1] $clocked
  }
}
unset_timing_derate
set stream [open $build/$views/$corners.latency w]
clock_latencies $stream ""

# The latency also follows the slew that the level above brings to the
# pin. Trial A3's top drove one engine with a clkbuf_4, which put that
# engine's flops 0.08 ns later than the clkbuf_8 of the SDC had, so the view
# gives the latency for each size that the level above may put at the pin,
# under the name CLOCK:CELL.
foreach size {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} {
  set_driving_cell -lib_cell $size -pin X [get_ports $clock_ports]
  clock_latencies $stream ":$size"
}
close $stream

# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
# OpenROAD's abstract states no gate area on the block's inputs, so the level
# above would see no antenna load on the nets that enter it. Each input is
# given the gate area of a small cell input.
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$views/abstract.lef

  set file [open $build/$views/abstract.lef]
  set text [read $file]
  close $file
  regsub -all {(\n\s*DIRECTION INPUT ;\n)} $text "\\1    ANTENNAGATEAREA 0.06 ;\n" text
  set file [open $build/$views/abstract.lef w]
  puts -nonewline $file $text
  close $file
}
