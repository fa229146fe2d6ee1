# ===========================================================================
# memory_paths.tcl : setup slack at every ring macro pin group
# ===========================================================================
source [file join [file dirname [info script]] sta_load.tcl]

set groups {
  address0 {addr0[*]}  inputs
  address1 {addr1[*]}  inputs
  write    {din0[*]}   inputs
  select0  {csb0 web0} inputs
  select1  {csb1}      inputs
  read0    {dout0[*]}  outputs
  read1    {dout1[*]}  outputs
}

# Loads of a read-data pin that are neither buffers nor flop data pins.
# Antenna diodes carry no logic and are passed over.
proc foreign_loads {pin} {
  set found {}
  set queue [list $pin]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver]] {
      if {[get_property $load direction] ne "input"} continue
      set cell [get_property [get_cells -of_objects $load] ref_name]
      set name [get_property $load lib_pin_name]
      if {[regexp {__diode_} $cell]} {
        continue
      } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $cell] && $name eq "A"} {
        lappend queue [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      } elseif {![regexp {__s?e?df} $cell] || $name ne "D"} {
        lappend found "[get_full_name $load] ($cell)"
      }
    }
  }
  return $found
}

set macros {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend macros $cell
  }
}
puts "MACROS [llength $macros]"

# The worst setup slack of a group is the least slack_max of its pins, which
# for an output pin is that of the worst path through it.
foreach macro $macros {
  set name [get_full_name $macro]
  foreach {group patterns side} $groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $name/$pattern]
    }
    set worst ""
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < [lindex $worst 0])} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
    if {$worst eq ""} {
      puts "MEMORY $name $group [llength $pins] none"
      continue
    }
    puts [format "MEMORY %s %s %d %.4f %s" $name $group [llength $pins] {*}$worst]

    set where [expr {$side eq "inputs" ? "-to" : "-through"}]
    report_checks $where [get_pins [lindex $worst 1]] -path_delay max -fields {slew capacitance fanout} \
      -digits 3 >> $::env(REPORTS)/memory_paths.rpt

    if {$side eq "outputs"} {
      set foreign {}
      foreach pin $pins {
        lappend foreign {*}[foreign_loads $pin]
      }
      puts "READLOADS $name $group [llength $foreign] [join [lrange $foreign 0 2] {; }]"
    }
  }
}
