# ===========================================================================
# scan.tcl : scan flop replacement and chain stitching by location
# ===========================================================================

# ---------------------------------------------------------------------------
# Replacement
# ---------------------------------------------------------------------------
# Each flop is rebuilt as its scan twin of the same drive under the same
# name, with SCE on scan_en. SCD stays open until the chains are stitched.
proc scan_replace {} {
  set db      [ord::get_db]
  set block   [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set count   0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} [$master getName] -> kind drive]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$twin eq "NULL"} {
      error "scan_replace: [$inst getName] is a [$master getName], which has no scan twin"
    }

    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_en
    incr count
  }
  puts "scan_replace: $count flops"
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# The clock port that a flop's clock pin traces back to, through clock gates
# and buffers.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The flop whose D is the only load of this flop's Q, as in a synchroniser.
proc scan_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return "NULL"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return "NULL"
  }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || ![string match *sdf* [[[$load getInst] getMaster] getName]]} {
    return "NULL"
  }
  return [$load getInst]
}

# The clock gate that drives a flop's clock pin, or nothing
proc scan_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__(sdlclkp|dlclkp)_} [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Chains of each clock are cut from its flops in location order. The flops
# are split into as many columns as there are chains, and each chain climbs
# the west half of its column and comes back down the east half, so that it
# starts and ends near the pin edge. A flop whose Q feeds only the D of
# another flop is kept directly ahead of it, so that no chain leaves from
# the first stage of a synchroniser.
proc scan_stitch {chains} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
      dict lappend flops [scan_clock_root [$inst findITerm CLK]] $inst
    }
  }

  set bit 0
  foreach entry $chains {
    lassign [split $entry :] clock count
    if {![dict exists $flops $clock]} {
      error "scan_stitch: no flop is clocked by $clock"
    }

    # Runs of flops that must stay together
    set members [dict get $flops $clock]
    set heads   [dict create]
    foreach flop $members {
      dict set heads $flop 1
    }
    foreach flop $members {
      set next [scan_successor $flop]
      if {$next ne "NULL" && [dict exists $heads $next]} {
        dict unset heads $next
      }
    }
    set runs {}
    dict for {head unused} $heads {
      set run [list $head]
      set next [scan_successor $head]
      while {$next ne "NULL" && $next ni $run} {
        lappend run $next
        set next [scan_successor $next]
      }
      lassign [$head getLocation] x y
      lappend runs [list $x $y $run]
    }

    # The flops of a small gated clock stay together, in location order, so
    # that a scan path between two gated trees is rare. The top's hold misses
    # were on such paths between bin-table entries. A gated clock of more
    # than 64 flops, such as the engine's pipe, is cut like the rest.
    set gated   [dict create]
    set ungated {}
    foreach entry $runs {
      set gate [scan_gate [lindex $entry 2 0]]
      if {$gate eq ""} {
        lappend ungated $entry
      } else {
        dict lappend gated $gate $entry
      }
    }
    dict for {gate entries} $gated {
      if {[llength [concat {*}[lmap entry $entries {lindex $entry 2}]]] > 64} {
        lappend ungated {*}$entries
        dict unset gated $gate
      }
    }
    set runs $ungated
    dict for {gate entries} $gated {
      set entries [lsort -integer -index 1 [lsort -integer -index 0 $entries]]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
      lappend runs [list $x $y [concat {*}[lmap entry $entries {lindex $entry 2}]]]
    }

    # Columns of near-equal length
    set runs  [lsort -integer -index 0 $runs]
    set total [llength $members]
    set columns {}
    set column  {}
    set filled  0
    foreach run $runs {
      lappend column $run
      incr filled [llength [lindex $run 2]]
      if {$filled >= $total * ([llength $columns] + 1) / $count && [llength $columns] < $count - 1} {
        lappend columns $column
        set column {}
      }
    }
    lappend columns $column

    foreach column $columns {
      set half [expr {[llength $column] / 2}]
      set up   [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
      set down [lsort -integer -decreasing -index 1 [lrange $column $half end]]
      set order [scan_chain_ends [concat $up $down]]

      set scan_in [$block findBTerm "scan_in\[$bit\]"]
      set net     [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$bit\]"]
        $scan_in connect $net
      }
      set length 0
      foreach run $order {
        foreach flop [lindex $run 2] {
          [$flop findITerm SCD] connect $net
          set net [[$flop findITerm Q] getNet]
          incr length
        }
      }

      set scan_out [$block findBTerm "scan_out\[$bit\]"]
      set tie [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $net
      scan_release_tie $tie
      puts "scan_stitch: chain $bit on $clock, $length flops"
      incr bit
    }
  }
}

# A chain's first flop captures its scan input and its last drives its scan
# output, and the ports' budgets count from the clock's mean arrival. A
# gated tree lies off that mean (the top's lookup group, whose flop
# u_dispatch/lookup_threshold_q[9] headed chain 2 in release 1.2, 0.695 ns
# before it at sign-off), so each end of a chain is the nearest run of flops
# that no clock gate drives, where the chain has one.
proc scan_chain_ends {runs} {
  set first -1
  set last  -1
  for {set i 0} {$i < [llength $runs]} {incr i} {
    if {[scan_gate [lindex $runs $i 2 0]] eq ""} {
      if {$first < 0} {
        set first $i
      }
      set last $i
    }
  }
  if {$first > 0} {
    set runs [linsert [lreplace $runs $first $first] 0 [lindex $runs $first]]
  }
  if {$last > $first && $last < [llength $runs] - 1} {
    set runs [concat [lreplace $runs $last $last] [list [lindex $runs $last]]]
  }
  return $runs
}

# A tie net that drove only scan outputs goes, and its tie cell once idle.
proc scan_release_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  odb::dbInst_destroy $driver
}
