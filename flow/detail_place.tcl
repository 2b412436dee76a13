# Detailed placement and the placed checks
set checkpoint 5_global_place
source flow/open.tcl
source flow/checks.tcl

# A grade's setup uncertainty before the clock tree, for the skew and clock OCV that the tree adds
foreach {clock uncertainty} $pre_tree_setup_uncertainty {
  set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
}

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set_dont_use $dont_use

# SRAM read data
# A dout1 pin drives at most 27.56 fF, and the placer left some capture flops far enough away to go
# over it. Each pin's single capture flop moves to the row just outside the keep-out beside the pin,
# which also keeps the half-cycle read path short.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout_dbu [expr {round($macro_keepout * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} continue
    set flop [[lindex $loads 0] getInst]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$flop getMaster] getWidth]) / 2}]
    if {[$pin_box yMax] >= [$macro_box yMax] - $dbu} {
      set y [expr {[$macro_box yMax] + $keepout_dbu}]
    } else {
      set y [expr {[$macro_box yMin] - $keepout_dbu - $row_height}]
    }
    $flop setLocation $x $y
    incr moved
  }
}
puts "SRAM read data: $moved capture flops moved beside their pins"

# A tie cell abutting some cells breaks npc.2, so it keeps one site clear on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_legal

# A grade's setup repair by sizing alone on the legal placement, legalized again after each round
# until the setup slack is met. With buffering the legalizer's moves had undone the repair (-0.037
# ns before, -0.154 to -0.555 ns after, run grade-04's record), and sizing moves little.
for {set round 1} {$round <= $detail_place_sizing_rounds} {incr round} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_passes $repair_passes_all -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -setup_margin 0.05
  detailed_placement
  check_legal
  estimate_parasitics -placement
  set round_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "Sizing repair, round %d: setup slack %.3f ns after legalization" $round $round_slack]
  if {$round_slack >= 0} {
    break
  }
}
global_connect

check_supplies
check_constraints

source flow/report.tcl
write_db $out/6_detail_place.odb

# A grade's gate before the clock tree: placed setup slack at ss of zero or better, with the pre-tree
# uncertainty. The database is kept for inspection, and the stage fails.
if {$pre_tree_gate} {
  set placed_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "Pre-tree gate: placed setup slack %.3f ns, TNS %.3f ns" $placed_slack [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  if {$placed_slack < 0} {
    error "placed setup slack [format %.3f $placed_slack] ns is below zero: the clock tree is not built"
  }
}
