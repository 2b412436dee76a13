# Repair on extracted parasitics, the last edit of the routed database
# The estimates that the earlier stages repair against miss some paths and slews that sign-off's
# extraction finds, so the routed wires are extracted as sign-off extracts them and repaired once more.
# Only the edited cells move, and only their nets are routed again.
set ::clock_tree_built 1
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set checkpoint [expr {$eco_round == 1 ? "9_detail_route" : "9_eco_timing"}]
source flow/open_corners.tcl
# Setup slack that routing the repair's edits costs, on top of eco_setup_margin. The edited nets are
# timed on placement estimates while the repair runs. On route-03's database the worst path, which the
# repair did not target (+0.065 ns), went to -0.018 ns once the edits were routed: its clock was the
# same to the picosecond, and nets that it shares with repaired paths were rebuffered (a buf_16 now
# drives 38 loads), so its rising edge came 0.242 ns later.
set eco_route_setup_loss 0.1
# Timing rounds, at most. A round whose routed edits leave a setup or hold miss on the extracted wires
# starts the next in a session of its own, on its routed database and extraction. On route-07's
# detailed route with the repair of d8df6ba, the first round's estimate of +0.151 ns came to -0.057 ns
# once routed, on the same wire-buffer chain to bank 0 that route-06 had closed at +0.214 ns.
set eco_timing_rounds 3
source flow/checks.tcl
source flow/eco_macro_pins.tcl
source flow/eco_slew.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# Parasitics extracted as sign-off extracts them, in a session of their own. Nets that the repair edits
# are estimated from placement, so the estimate is set up first and the extraction read over it.
proc read_extraction {checkpoint name} {
  global out
  set ::env(EXTRACT_CHECKPOINT) $checkpoint
  set ::env(EXTRACT_NAME) $name
  exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out/${name}_$corner.spef
  }
}
proc report_state {title} {
  puts "$title"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end -digits 3
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
# A later round starts from the extraction that the round before it made of the same database.
if {$eco_round == 1} {
  read_extraction $checkpoint 9_eco_before
} else {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$::env(ECO_SPEF)_$corner.spef
  }
}
puts "ECO: timing round $eco_round from $checkpoint"
report_state "Before the repair"

# Cells as they stand, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Buffers beside SRAM pins (flow/eco_macro_pins.tcl): inputs whose routed net breaks an antenna rule
# at the pin, and outputs loaded above (100 - eco_cap_margin)% of the limit on the extracted wires.
# They go in ahead of the repairs, which then time the paths through them, and are kept from the
# repairs' buffer removal.
set macro_inputs {}
set macro_outputs {}
if {$eco_round == 1} {
  set antenna_count [check_antennas -report_file $out/reports/9_detail_route_antenna.rpt]
  set macro_inputs [antenna_macro_pins $out/reports/9_detail_route_antenna.rpt $antenna_count]
  set macro_outputs [loaded_macro_outputs $out/kit $eco_cap_margin]
  puts "ECO: $antenna_count nets break an antenna rule on the detailed route; buffers beside\
    [llength $macro_inputs] SRAM inputs among them and beside [llength $macro_outputs] SRAM outputs"
}
set macro_buffers {}
foreach iterm [concat $macro_inputs $macro_outputs] {
  set inst [buffer_macro_pin $iterm $macro_pin_buffer macro_pin_buffer]
  puts "ECO: [$inst getName] beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lappend macro_buffers $inst
  $inst setDoNotTouch 1
}
# Loads over the slew bound on the extracted wires get a buffer of their own (flow/eco_slew.tcl), where a
# grade's settings ask for it. The repairs keep these buffers as they keep those beside SRAM pins.
if {$eco_slew_split} {
  set slew_buffers [split_slew_loads [constraint_slew_limit constraints/karisimbi_eq_common.sdc] \
    $eco_slew_margin $eco_slew_split_buffer slew_split_buffer]
  puts "ECO: [llength $slew_buffers] buffers for loads over the slew bound"
  foreach inst $slew_buffers {
    lappend macro_buffers $inst
    $inst setDoNotTouch 1
  }
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -repair_tns 100 -max_passes $repair_passes_all -setup_margin [expr {$eco_setup_margin + $eco_route_setup_loss}]
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $macro_buffers {
  $inst setDoNotTouch 0
}

detailed_placement
check_placement

# Nets of every new, resized or moved cell lose their wires and are routed again.
set changed 0
set nets {}
proc add_nets {inst {kept {POWER GROUND}}} {
  upvar nets nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni $kept} {
      dict set nets [$net getName] $net
    }
  }
}
set edited {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  lappend edited $inst
  add_nets $inst
}

# The router found no access to a pin of an untouched cell beside an edited one (DRT-1231), whose old
# wire still held the way in, so the nets of every cell within two rows of an edited cell are routed
# again as well. The edited cells are binned in squares of the reach, to find their neighbours fast.
# A neighbour's clock net keeps its wire, so that the tree as sign-off will time it changes only where
# the repair edits it: on run route-03's database the reroute took up 105 of the 909 clock nets this
# way, and 12 with this rule (11 leaves with a resized flop, one net cleared round a pin by
# flow/eco_route.tcl).
set reach [expr {2 * $row_height}]
set bins {}
foreach inst $edited {
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $reach) / $reach}]} {$bx <= ([$box xMax] + $reach) / $reach} {incr bx} {
    for {set by [expr {([$box yMin] - $reach) / $reach}]} {$by <= ([$box yMax] + $reach) / $reach} {incr by} {
      dict lappend bins $bx,$by [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $reach}],[expr {([$box yMin] + [$box yMax]) / 2 / $reach}]
  if {![dict exists $bins $key]} continue
  foreach near [dict get $bins $key] {
    lassign $near x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      add_nets $inst {POWER GROUND CLOCK}
      incr neighbours
      break
    }
  }
}
puts "ECO: $neighbours cells within two rows of an edited cell"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $changed cells new, resized or moved, [dict size $nets] nets to route again"
global_connect

global_route -end_incremental
write_db $out/9_eco_unrouted.odb

# Routes an unrouted database into a routed one, each attempt in a session of its own; 1 if routed clean
proc route_eco {route_in route_out} {
  global eco_route_attempts
  set ::env(ECO_ROUTE_IN) $route_in
  set ::env(ECO_ROUTE_OUT) $route_out
  for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
    set status [catch {exec openroad -no_init -exit flow/eco_route.tcl >@ stdout 2>@ stderr} message options]
    if {!$status} {
      return 1
    }
    set code [lindex [dict get $options -errorcode] 0]
    set exit_code [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
    if {$exit_code != 3} {
      puts "ECO: attempt $attempt of the reroute of $route_in failed ($message)"
      return 0
    }
    puts "ECO: attempt $attempt of the reroute of $route_in stopped on DRT-1231"
  }
  puts "ECO: $eco_route_attempts attempts of the reroute of $route_in stopped on DRT-1231"
  return 0
}

# The router can stop with DRT-1231 on a pin of a cell that the repair did not touch (run route-02 on
# cfg_slot[57]/RESET_B, run route-03 on a DFE tap flop's RESET_B), even with the nets of every cell
# within two rows routed again. Each attempt routes in a session of its own (flow/eco_route.tcl), which
# on DRT-1231 takes up the wires near the named pins for the next attempt. If no attempt routes clean,
# the stage passes the detailed route on unchanged and says so.
set applied 0
if {[dict size $nets]} {
  set applied [route_eco 9_eco_unrouted 9_eco_routed]
  if {!$applied} {
    puts "ECO NOT APPLIED: the reroute of the repair failed, so the detailed route passes on unchanged"
  }
}
set after_name [expr {$eco_round == 1 ? "9_eco_after" : "9_eco_round${eco_round}_after"}]
if {$applied} {
  # The routed database holds this session's netlist, so the extraction of its wires times it here.
  file copy -force $out/9_eco_routed.odb $out/9_eco_timing.odb
  read_extraction 9_eco_timing $after_name
  report_state "After the repair"
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "ECO: timing round %d ends at setup %.3f ns, hold %.3f ns" $eco_round $setup_after $hold_after]
  if {($setup_after < 0 || $hold_after < 0) && $eco_round < $eco_timing_rounds} {
    set ::env(ECO_ROUND) [expr {$eco_round + 1}]
    set ::env(ECO_SPEF) $after_name
    exec openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr
  }
} elseif {$checkpoint ne "9_eco_timing"} {
  # The netlist in this session holds the edits that were not routed, so no timing of it against the
  # unchanged route is valid (STA-1651): the report before the repair describes the route passed on.
  file copy -force $out/$checkpoint.odb $out/9_eco_timing.odb
}
if {$eco_round > 1} {
  exit
}

# Antennas on the routed wires: rounds of diodes, each repaired in a session of its own
# (flow/eco_antenna.tcl) and routed by flow/eco_route.tcl. The repair on the global route left 98 nets
# over the rule after detailed routing on run route-03 (101 after its repair stage), 87 of them with no
# diode; on that database one round left 11 and two rounds 5. The five run on met4 to a pin of small
# gate area (four SRAM inputs at 0.06 um2), where the side-area ratio that diodes allow stops at 11,600
# and the wires stand at up to 17,915, so a third round only added 11 diodes more to each. Such nets
# now get a buffer beside the pin (above). On run route-06, two rounds took 89 nets to 23 and then 13,
# three of them at flop inputs within 10% of the ratio that their diodes allow, so a third round is
# allowed. A round whose route fails is dropped, and the route before it passes on. Timing after the
# rounds is the final stage's.
set current 9_eco_timing
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  set ::env(ANTENNA_IN) $current
  set ::env(ANTENNA_OUT) 9_eco_antenna_unrouted
  set status [catch {exec openroad -no_init -exit flow/eco_antenna.tcl >@ stdout 2>@ stderr} message options]
  if {$status} {
    set code [lindex [dict get $options -errorcode] 0]
    set exit_code [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
    if {$exit_code == 4} {
      puts "ECO: no net breaks an antenna rule after round [expr {$round - 1}]"
      break
    }
    if {$exit_code == 5} {
      puts "ECO: the antenna repair of round $round placed no diode, so $current passes on with the nets it reports"
      break
    }
    error "the antenna repair of round $round failed: $message"
  }
  if {![route_eco 9_eco_antenna_unrouted 9_eco_antenna_$round]} {
    puts "ECO ANTENNA ROUND NOT APPLIED: the reroute of round $round failed, so $current passes on"
    break
  }
  set current 9_eco_antenna_$round
}
file copy -force $out/$current.odb $out/9_eco.odb
puts "ECO: the stage passes on $current"
