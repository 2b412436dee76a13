# Clock trees, the configuration root delay, and setup repair against the built tree
# The tree is built with the slow views alone: with a second corner loaded the tree builder finds no
# layout for its dummy loads (CTS-0118). Hold is repaired at the fast corner in flow/cts_hold.tcl.
set checkpoint 6_detail_place
source flow/open.tcl
source flow/late_settings.tcl
source flow/clock_report.tcl
source flow/checks.tcl
set block [ord::get_db_block]

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1

# Root gates beside the core_clk pin
# The placer pulls both gates 760 um north towards clock control's logic in the band, so the pin would
# drive the trunk unbuffered. They go back to the south strip, side by side above the pin.
set clock_port [$block findBTerm core_clk]
set pin_box [$clock_port getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gates {}
set gates_width 0
foreach iterm [[$clock_port getNet] getITerms] {
  set gate [$iterm getInst]
  lappend gates $gate
  incr gates_width [[$gate getMaster] getWidth]
}
set x [expr {([$pin_box xMin] + [$pin_box xMax] - $gates_width) / 2}]
set y [expr {[[$block getCoreArea] yMin] + $root_gate_row * $row_height}]
foreach gate $gates {
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr x [[$gate getMaster] getWidth]
}
detailed_placement
# The tree builder moves a clock gate to the middle of its sinks unless the gate is fixed.
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# Macro clock pins off the tree
# The tree builder gives the macros a tree of their own that lands about 1 ns ahead of the flops. Their
# clock pins are taken off clk_dp here and joined to the leaf of the nearest flop once the tree stands.
set gated_net [[[lindex $gates 0] findITerm GCLK] getNet]
foreach gate $gates {
  if {[[[$gate findITerm GATE] getNet] getName] eq "u_clock_control.gate_open"} {
    set gated_net [[$gate findITerm GCLK] getNet]
  }
}
set macro_clocks {}
foreach iterm [$gated_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}

# Trees below the root gates and from the other clock pins
# The core_clk net is left out: the pin drives both gates through the port driver added below. The free-running gate's own
# branch is not balanced against the datapath here, so its sinks are listed for the root delay below.
set tree_nets {}
set free_sinks {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  lappend tree_nets [$net getName]
  if {$net ne $gated_net} {
    set free_net $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend free_sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set free_names [lmap pin $free_sinks {get_full_name $pin}]
foreach port {cfg_clk fe_clk fec_clk} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -apply_ndr none

# Trunk driver beside the datapath gate
# The tree builder puts its root buffer at the middle of the sinks, so without a driver here the gate
# itself drives the whole trunk up the row B gap (1.1 ns and a 1.1 ns slew at ss). It skips a net
# that already has a clock buffer, so the driver goes in after the tree. Buffer and net names must
# differ, since a netlist reader refuses a cell named like a wire.
set gated_gate [[$gated_net getFirstOutput] getInst]
lassign [$gated_gate getLocation] gate_x gate_y
set dbu [$block getDefUnits]
insert_buffer -net [$gated_net getName] -buffer_cell $cts_root_buffer \
  -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y + $row_height) / $dbu}]] \
  -buffer_name clk_dp_trunk_buffer -net_name clk_dp_trunk

# Inverters on the upper levels
# A clkbuf_16 stage costs 0.36 to 0.57 ns at ss on these loads, most of it in the cell's own first
# stage, where a clkinv_16 costs 0.24 to 0.36 ns. The trunk driver and the H-tree levels down to the
# first level that drives a sink become inverters, an even number on every path, so every flop still
# sees the rising edge. The leaf level stays buffers, whose slew the cluster size sets.
# The tree builder balances with dummy loads, cells whose outputs it leaves unconnected.
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
proc clock_levels {inst depth levels_name sink_depths_name} {
  upvar $levels_name levels $sink_depths_name sink_depths
  dict lappend levels $depth $inst
  set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
  if {[$output getNet] eq "NULL"} {
    return
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[dummy_load $load]} continue
    if {[string match *__clkbuf_* [[$load getMaster] getName]]} {
      clock_levels $load [expr {$depth + 1}] levels sink_depths
    } else {
      dict incr sink_depths $depth
    }
  }
}
foreach iterm [$gated_net getITerms] {
  if {[$iterm isInputSignal]} {
    set trunk_buffer [$iterm getInst]
  }
}
set levels {}
set sink_depths {}
clock_levels $trunk_buffer 0 levels sink_depths
# A sink whose driver sits at level d passes through every level from 0 to d.
set inverted_levels [expr {2 * (([tcl::mathfunc::min {*}[dict keys $sink_depths]] + 1) / 2)}]
puts "Clock sinks below clk_dp by the level of their driver: $sink_depths"
set inverter [[ord::get_db] findMaster $cts_upper_inverter]
for {set depth 0} {$depth < $inverted_levels} {incr depth} {
  foreach inst [dict get $levels $depth] {
    set name [regsub {^clkbuf_} [regsub {_buffer} [$inst getName] {_inverter}] {clkinv_}]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $inverter $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "Clock level $depth: [llength [dict get $levels $depth]] inverters"
}
if {$inverted_levels == 0} {
  error "no clock level above the sinks could become inverters"
}

# The last inverted level drives up to 15 leaf buffers spread over its region, which on the global
# route came to 0.64 pF and 0.61 ns of slew at ss, so its leaves were 0.3 ns late. Each driver with
# more than eight loads is split in two along the longer side of its loads, the new one beside its
# half. Both stay at the same level, so no sink's count of inverters changes.
set split_drivers 0
foreach inst [dict get $levels [expr {$inverted_levels - 1}]] {
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $cts_split_fanout} continue
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $loads]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set name [$inst getName]_split
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set clone [odb::dbInst_create $block $inverter $name]
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $clone setPlacementStatus PLACED
  incr split_drivers
}
puts "Clock level [expr {$inverted_levels - 1}]: $split_drivers drivers split in two"

# The tree builder hangs a few flops straight on the last inverted level, one stage short of the
# leaves, which put them about 0.5 ns ahead of the mean on the global route. They get a leaf buffer
# of their own beside them.
set leaf_cell [[ord::get_db] findMaster $cts_root_buffer]
set short_sinks 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $inverter || [dummy_load $inst]} continue
  set output_net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__clk* [[[$iterm getInst] getMaster] getName]] && ![dummy_load [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} continue
  set name [regsub {^clkinv_} [$inst getName] {clkbuf_short_}]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set leaf [odb::dbInst_create $block $leaf_cell $name]
  [$leaf findITerm A] connect $output_net
  [$leaf findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $leaf setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $leaf setPlacementStatus PLACED
  incr short_sinks [llength $sinks]
}
puts "Clock sinks one stage short: $short_sinks, now behind leaf buffers of their own"

# Every sink must see an even number of inverters.
proc odd_sinks {net inversions} {
  set odd 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[dummy_load $load]} continue
    if {[string match *__clkinv_* $master]} {
      incr odd [odd_sinks [[$load findITerm Y] getNet] [expr {$inversions + 1}]]
    } elseif {[string match *__clkbuf_* $master]} {
      incr odd [odd_sinks [[$load findITerm X] getNet] $inversions]
    } elseif {$inversions % 2} {
      incr odd
    }
  }
  return $odd
}
set odd [odd_sinks $gated_net 0]
if {$odd} {
  error "$odd clock sinks below clk_dp see an odd number of inverters"
}

# Port drivers
# Without them the fe_clk and fec_clk pins drove their runs to the tree roots themselves, at 1.2 ns of
# slew at ss. The core_clk pin drives its two root gates through one as well, so that the port has a
# single load, as every clock port of the block does.
# The core_clk driver goes one row below its root gates.
foreach port {core_clk fe_clk fec_clk} {
  set pin_box [[$block findBTerm $port] getBBox]
  set row [expr {$port eq "core_clk" ? $root_gate_row - 1 : $root_gate_row}]
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $cts_root_buffer \
    -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([[$block getCoreArea] yMin] + $row * $row_height) / $dbu}]] \
    -buffer_name ${port}_drive_buffer -net_name ${port}_drive
}

# Macro clock pins onto the leaf of the nearest flop on clk_dp
set flops {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock] && [get_full_name $pin] ni $free_names} {
    lappend flops [sta::sta_to_db_pin $pin]
  }
}
foreach iterm $macro_clocks {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign [[$flop getInst] getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  $iterm connect [$best getNet]
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [[$best getNet] getName]"
}

# Leaf nets spread too wide
# Where a tree has few sinks over a wide area, its last level drives them over long wires: on run
# route-03 a cfg_clk driver reached eight flops over 1.9 mm (0.37 pF, 362 ps of slew at tt against 150),
# an fec_clk driver 19 flops over 770 um, and a datapath leaf with an SRAM clock pin 26 pins over 300 um.
# The sinks of each such driver are cut in two along the longer side of their box until each part
# spans at most cts_leaf_span um (half perimeter), and each part but the one nearest the driver gets a
# copy of the driver beside it. The copies take the driver's input, so no sink changes level or sense.
# Where the sinks lie far apart, the long wire then moves one level up: with run route-03's placement
# a cfg_clk level-3 buffer drove 0.46 pF to the copies at the tree stage. Feeding each copy from the
# nearest driver of the same tree and depth was tried there and widened the configuration tree's spread
# (0.69 against 0.63 ns at the tree stage), so it is not done. The spread that is left is taken up by
# the root delays, which the global-route stage sets again on the routed wires.
proc is_clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *__clkbuf_* $master] || [string match *__clkinv_* $master]}]
}
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc point_span {iterms} {
  set xs [lmap iterm $iterms {lindex [pin_point $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_point $iterm] 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc cut_parts {iterms limit} {
  lassign [point_span $iterms] dx dy
  if {[llength $iterms] < 2 || $dx + $dy <= $limit} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [pin_point $a] $axis] - [lindex [pin_point $b] $axis]}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [cut_parts [lrange $sorted $half end] $limit]]
}
set leaf_limit [expr {round($cts_leaf_span * $dbu)}]
set leaf_copies 0
set leaf_nets 0
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![is_clock_cell $inst]} continue
  set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
  set output_net [$output getNet]
  if {$output_net eq "NULL"} continue
  set loads {}
  set sinks_only 1
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_clock_cell [$iterm getInst]] && ![dummy_load [$iterm getInst]]} {
      set sinks_only 0
    }
    lappend loads $iterm
  }
  if {$sinks_only && [llength $loads]} {
    lappend leaf_drivers [list $inst $output $loads]
  }
}
foreach leaf_driver $leaf_drivers {
  lassign $leaf_driver inst output loads
  if {[llength $loads] < 2} continue
  set parts [cut_parts $loads $leaf_limit]
  if {[llength $parts] < 2} continue
  incr leaf_nets
  # The driver keeps the part whose centre lies nearest to it.
  lassign [pin_point $output] driver_x driver_y
  set centres {}
  set nearest 0
  set nearest_distance -1
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      lassign [pin_point $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
    set distance [expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest [llength $centres]
      set nearest_distance $distance
    }
    lappend centres $centre
  }
  for {set index 0} {$index < [llength $parts]} {incr index} {
    if {$index == $nearest} continue
    lassign [lindex $centres $index] x y
    set name [$inst getName]_part$index
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    foreach iterm [lindex $parts $index] {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr leaf_copies
  }
}
puts "Leaf nets wider than $cts_leaf_span um: $leaf_nets, with $leaf_copies driver copies"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts

report_clock_spread

# Root delays
# The free-running branch and the configuration tree are far smaller than the gated datapath tree, so
# each gets clock cells at its root until the middle of its sinks' arrivals is within half a cell of
# the datapath's. Centring the ranges rather than the means keeps the configuration flops inside the
# datapath's spread, which bounds the skew between the two.

# Each root delay is a strong driver beside the gate or pin, which carries the clock up to the tree,
# and then a chain of small clock buffers beside the tree's root buffer. With the chain at the pin, its
# last small cell drove the 1.2 mm to the root at 2.2 ns of slew.
proc delay_root {net pins target drive_location name} {
  global root_delay_cell cts_root_buffer
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isInputSignal]} {
      set root_input $iterm
      break
    }
  }
  set root [$root_input getInst]
  lassign [$root getLocation] root_x root_y
  set chain_location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
  insert_buffer -net $net -buffer_cell $cts_root_buffer -location $drive_location \
    -buffer_name ${name}_drive_buffer -net_name ${name}_drive
  set chain_net [[$root_input getNet] getName]
  estimate_parasitics -placement
  set step 0.0
  for {set count 0} {$count < 20} {incr count} {
    set mean [arrival_centre $pins]
    if {$target - $mean <= $step / 2} break
    insert_buffer -net $chain_net -buffer_cell $root_delay_cell -location $chain_location \
      -buffer_name ${name}_delay_buffer_$count -net_name ${name}_delay_$count
    estimate_parasitics -placement
    set step [expr {[arrival_centre $pins] - $mean}]
  }
  puts [format "Root delay on %s: drive buffer at the source, %d cells beside [$root getName], centre %.3f ns against %.3f ns" \
    $net $count $mean $target]
}

set core_pins {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  if {[get_full_name $pin] ni $free_names} {
    lappend core_pins $pin
  }
}
set core_centre [arrival_centre $core_pins]
set free_gate [[$free_net getFirstOutput] getInst]
lassign [$free_gate getLocation] gate_x gate_y
delay_root [$free_net getName] $free_sinks $core_centre [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y + $row_height) / $dbu}]] clk_free
set config_port [$block findBTerm cfg_clk]
set config_box [$config_port getBBox]
delay_root [[$config_port getNet] getName] [all_registers -clock_pins -clock cfg_clk] $core_centre \
  [list [expr {double([$config_box xMin]) / $dbu}] [expr {double([[$block getCoreArea] yMin] + $root_gate_row * $row_height) / $dbu}]] cfg_clk
detailed_placement
report_clock_spread

# Port budgets count from the mean arrival at the registers, so the constraints are read again on the tree.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_spread

# Repair against the tree
repair_design
repair_timing -setup -repair_tns 0 -max_passes $repair_passes_worst
# This pass now and then stops on a flag that it passes itself (STA-0562, "-rts"), a fault of the tool
# (OpenROAD issue 9652). The stage then fails rather than go on with the pass half done, and make runs
# it once more from its checkpoint.
repair_timing -setup -repair_tns 100 -max_passes $repair_passes_all

detailed_placement
check_legal
global_connect
check_supplies
check_constraints
source flow/report.tcl
write_db $out/7_cts_tree.odb
