# ===========================================================================
# eco_hold.tcl : hold endpoints of one corner on extracted wires
# ===========================================================================
# The port delays take the register nearest the mean clock arrival as their
# reference (at_mean_arrival). With three corners loaded, one register
# serves them all, and it can lie well off the mean at one of them. Each
# corner is therefore judged in a session of its own, as at sign-off, on the
# parasitics that the check before it extracted (eco_check.tcl), read ahead
# of the SDC as sign-off reads them.
source flow/common.tcl
if {[llength $corners] != 1} {
  error "eco hold: name one corner in CORNERS, not '$corners'"
}

set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
read_db $build/[dict get {1 7_route 2 7_eco 3 7_eco} $round].odb
set ::clock_tree_built 1
read_constraints {read_spef $build/eco_$round.$corners.spef}

# The lines of a '-format end' report: an endpoint pin, its required and
# arrival times and its slack. A line that names a pin and does not parse
# stops the run, so that no endpoint is lost unseen.
proc endpoint_slacks {file} {
  set stream [open $file]
  set report [read $stream]
  close $stream
  set slacks [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^\S+/\S+ \(} $line]} continue
    if {![regexp {^(\S+/\S+) \([^)]*\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(} $line -> pin slack]} {
      error "eco hold: line '$line' of $file does not parse"
    }
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# Endpoints within 0.06 ns of a hold miss. With 0.03, the flat design's least
# hold slack at ff was +0.017 ns in release 1.4 (u_beam_writer/beam_valid_q),
# where the engines' registers count in the mean arrival that the port delays
# take as their reference, and the engine's own was +0.037 ns.
set margin 0.06
set report $reports/eco_hold_${corners}_$round.rpt
report_checks -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
  -format end > $report
set holds [endpoint_slacks $report]
set stream [open $reports/eco_holds_${corners}_$round.txt w]
dict for {pin slack} $holds {
  puts $stream [format "%s %.3f" $pin $slack]
}
close $stream
puts "eco hold: [dict size $holds] endpoints within $margin ns of a hold miss at the $corners corner"

# Endpoints with less than 1.5 ns of setup slack at the slow corner, where a
# hold delay would put setup at risk
if {$corners eq "slow"} {
  set report $reports/eco_setup_$round.rpt
  report_checks -path_delay max -slack_max 1.5 -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $report
  set tight [endpoint_slacks $report]
  set stream [open $reports/eco_setup_tight_$round.txt w]
  dict for {pin slack} $tight {
    puts $stream [format "%s %.3f" $pin $slack]
  }
  close $stream
  puts "eco hold: [dict size $tight] endpoints with less than 1.5 ns of setup slack at the slow corner"
}

# ---------------------------------------------------------------------------
# Engine clock arrival
# ---------------------------------------------------------------------------
# A block's registers sit at its clock pin's arrival plus the latency that
# its view of this corner gives. For each size that the pin's own driver may
# take, the block's offset from the level's mean arrival is listed for the
# ECO (eco.tcl), judged without the SDC's derates, as the tree stage
# balanced it. The tree stage works on placement estimates, and on trial A's
# routed top the engines came 0.02 ns later to 0.13 ns earlier against the
# mean on the extracted wires (release 1.5 run record, section 3).
set latency_file [file rootname [lindex $::env([dict get \
  {slow MACRO_SLOW_LIBS typical MACRO_TYPICAL_LIBS fast MACRO_FAST_LIBS} $corners]) 0]].latency
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set clocked_blocks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $clock_names} {
      incr clocked_blocks
    }
  }
}
if {$clocked_blocks && ![file exists $latency_file]} {
  error "eco hold: $clocked_blocks block clock pins and no latency file $latency_file"
}
set stream [open $reports/eco_engine_clocks_${corners}_$round.txt w]
if {$clocked_blocks} {
  set latencies [read_block_latencies $latency_file]
  unset_timing_derate
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![dict exists $latencies $name] || [$iterm getNet] eq "NULL"} continue
      set pin    [$inst getName]/$name
      set mean   [mean_clock_arrival $name $corners]
      set driver NULL
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || [llength [[$iterm getNet] getITerms]] != 2 ||
          ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
        error "eco hold: $pin has no clock buffer of its own"
      }
      set current [[$driver getMaster] getName]
      foreach size {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} {
        replace_cell [$driver getName] $size
        set offset [expr {[get_property [get_pins $pin] arrival_max_rise] + \
          [block_latency $latencies $name $size] - $mean}]
        puts $stream [format "%s %s %.3f" $pin $size $offset]
        puts [format "eco hold: %s with a %s driver %+.3f ns from the mean arrival at the %s corner" \
          $pin [string range $size 16 end] $offset $corners]
      }
      replace_cell [$driver getName] $current
    }
  }
}
close $stream
