# Global routes of the clock nets without detours
# In the global router's congestion rounds a clock net can lose its way to signal nets: on run route-03
# the level-5 net clknet_5_14_0_clk_dp, five pins 274 um apart, went round bank 1 for 3.6 mm of guides
# (0.49 pF at ss), and its 209 sinks came 0.8 ns after the rest of the tree. Each clock net is routed
# once more on an empty grid, where nothing competes with it, and where the first route is longer than
# that by both limits below, the detailed router follows the route of the empty grid. The clock nets
# are few and short beside the signal nets, so the few tracks that they take beyond the first route's
# count are left to the detailed router. The other clock nets keep their first route.
# Procedures for the global-route stage: the grid's settings must already be made.

# Guides of a net as a list of {layer via_layer box congested connected_to_term}
proc guide_records {net} {
  set records {}
  foreach guide [$net getGuides] {
    lappend records [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm]]
  }
  return $records
}

# Wire length of a net's guides, in um: each guide box spans one gcell across its run.
proc guide_length {records} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0
  foreach record $records {
    set box [lindex $record 2]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  return [expr {double($length) / $dbu}]
}

proc restore_guides {net records} {
  $net clearGuides
  foreach record $records {
    lassign $record layer via_layer box congested to_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $to_term
  }
}

# Reroutes the detoured clock nets; returns how many took the route of the empty grid. A net counts as
# detoured where its first route is longer than the empty grid's by more than min_extra um and more than
# the ratio. The global router's own state afterwards holds the clock nets alone, so the caller writes
# the database and reads the routes back from its guides before any further use of the router.
proc reroute_detoured_clocks {min_extra ratio report} {
  set block [ord::get_db_block]
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getGuides]]} {
      lappend clock_nets $net
    }
  }
  if {![llength $clock_nets]} {
    error "no routed clock nets"
  }
  set first {}
  foreach net $clock_nets {
    dict set first [$net getName] [guide_records $net]
  }
  set_nets_to_route [lmap net $clock_nets {$net getName}]
  global_route -congestion_iterations 100
  set rows {}
  set kept 0
  foreach net $clock_nets {
    set name [$net getName]
    set records [dict get $first $name]
    set length_first [guide_length $records]
    set length_alone [guide_length [guide_records $net]]
    if {$length_alone == 0} {
      error "clock net $name has no route on the empty grid"
    }
    if {$length_first - $length_alone > $min_extra && $length_first > $ratio * $length_alone} {
      lappend rows [list $name $length_first $length_alone]
      incr kept
    } else {
      restore_guides $net $records
      if {[llength [$net getGuides]] != [llength $records]} {
        error "clock net $name: [llength [$net getGuides]] guides restored of [llength $records]"
      }
    }
  }
  set file [open $report w]
  puts $file "Clock nets whose global route was longer than on an empty grid by more than $min_extra um\
    and $ratio times; each now follows its route on the empty grid. Lengths are of the guides, in um."
  puts $file [format "%-44s %10s %10s" net first empty]
  foreach row [lsort -real -decreasing -index 1 $rows] {
    puts $file [format "%-44s %10.1f %10.1f" {*}$row]
  }
  close $file
  puts "Clock routes: [llength $clock_nets] clock nets, $kept rerouted on an empty grid (see $report)"
  return $kept
}

# Root delays against the routed datapath tree
# The tree stage sizes the delay chains at the roots of the free-running branch and the configuration
# tree on placement parasitics, and on the global route they land elsewhere: with run route-03's
# placement the free-running branch's 14 sinks came 0.1 ns after the datapath's latest, 3.35 ns at ss
# before the derate. Each chain loses or gains a cell beside its tree root until the middle of its
# sinks' arrivals is within half a cell of the middle of the datapath's, as the tree stage aimed.

# Register clock pins below a clock cell, through clock buffers and inverters
proc tree_sinks {inst} {
  set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
  set net [$output getNet]
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match *__clkbuf_* $master] || [string match *__clkinv_* $master]} {
      lappend pins {*}[tree_sinks $load]
    } else {
      lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# One cell more or less at a tree root: the delay cell that feeds the root is taken out, or a new one
# is put in front of the root. Returns 0 where the root is not fed by a delay cell of its own.
proc root_delay_step {root prefix action} {
  global root_delay_cell
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set root_input [$root findITerm A]
  global_route -start_incremental
  if {$action eq "remove"} {
    set feed [[$root_input getNet] getFirstOutput]
    if {$feed eq "NULL" || ![string match ${prefix}_delay_buffer* [[$feed getInst] getName]] || \
        [llength [[$root_input getNet] getITerms]] != 2} {
      global_route -end_incremental
      return 0
    }
    # The resizer removes the cell, so that its parasitics stay consistent (EST-0104 after an odb
    # edit). Given no name, remove_buffers would take out every buffer, so the name is checked first.
    set cell_name [[$feed getInst] getName]
    if {![llength [get_cells -quiet $cell_name]]} {
      error "no delay cell $cell_name"
    }
    remove_buffers [get_cells $cell_name]
    if {[$block findInst $cell_name] ne "NULL"} {
      error "remove_buffers left $cell_name in place"
    }
  } else {
    # The legalizer is set up first: insert_buffer with a location legalizes the new cell, and with
    # no detailed placement yet in this session it stopped on a floating-point exception.
    detailed_placement
    lassign [$root getLocation] x y
    insert_buffer -net [[$root_input getNet] getName] -buffer_cell $root_delay_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_delay_buffer_route -net_name ${prefix}_delay_route
    detailed_placement
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  return 1
}

proc rebalance_root {root_name prefix pins target} {
  set block [ord::get_db_block]
  set root [$block findInst $root_name]
  if {$root eq "NULL"} {
    error "no clock tree root $root_name"
  }
  set step 0.18
  set removed 0
  set added 0
  set centre [arrival_centre $pins]
  set first $centre
  for {set round 0} {$round < 6} {incr round} {
    if {abs($centre - $target) <= $step / 2} break
    set action [expr {$centre > $target ? "remove" : "add"}]
    if {![root_delay_step $root $prefix $action]} break
    incr [expr {$action eq "remove" ? "removed" : "added"}]
    set now [arrival_centre $pins]

    # The cells of a chain land on different rows, so one cell less can make the root later. A step that
    # leaves the centre further from the target is undone, and the chain stays as it was.
    if {abs($now - $target) > abs($centre - $target)} {
      set undo [expr {$action eq "remove" ? "add" : "remove"}]
      if {![root_delay_step $root $prefix $undo]} {
        error "the step on $root_name that moved its centre from $centre to $now ns could not be undone"
      }
      incr [expr {$undo eq "remove" ? "removed" : "added"}]
      set centre [arrival_centre $pins]
      break
    }
    if {abs($now - $centre) > 0.05} {
      set step [expr {abs($now - $centre)}]
    }
    set centre $now
  }
  puts [format "Root delay on %s: %d cells taken out, %d added, centre %.3f ns, was %.3f, against %.3f ns" \
    $root_name $removed $added $centre $first $target]
}
