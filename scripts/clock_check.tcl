# Clock trees of a built database at one corner, for scripts/clock_check.py
# openroad -no_init -exit scripts/clock_check.tcl, with CLOCK_CHECK_DATABASE, CLOCK_CHECK_CORNER,
# CLOCK_CHECK_KIT, CLOCK_CHECK_SDC, CLOCK_CHECK_SPEF and CLOCK_CHECK_OUT set
set database $::env(CLOCK_CHECK_DATABASE)
set corner $::env(CLOCK_CHECK_CORNER)
set kit $::env(CLOCK_CHECK_KIT)
set out $::env(CLOCK_CHECK_OUT)
set spef $::env(CLOCK_CHECK_SPEF)
set_thread_count 4

# Database and views
if {![file isfile $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file isfile $cell_lib]} {
  error "no Liberty $cell_lib"
}
read_liberty $cell_lib

# The SRAMs have only a typical view, which serves every corner.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
foreach master $macro_masters {
  if {![file isfile $kit/$master.lib]} {
    error "no Liberty $kit/$master.lib"
  }
  read_liberty $kit/$master.lib
}

# Every master with a signal pin needs a timing view, or the trees through it vanish unseen.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set unmodelled {}
dict for {name master} $masters {
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {$signal && [llength [get_lib_cells -quiet */$name]] == 0} {
    lappend unmodelled $name
  }
}
if {[llength $unmodelled]} {
  error "no Liberty cell for [join $unmodelled {, }]"
}

# Parasitics
# A placed database has no wires to extract, so the platform's layer RC stands in for them there.
# Routed wires are extracted as sign-off extracts them: the kit's maximum rules at ss, nominal at tt and
# minimum at ff, with sign-off's via resistances. Extraction reaches timing only through SPEF.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  if {![file isfile $rules]} {
    error "no extraction rules $rules"
  }
  dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Constraints
# A name in the constraints that matches nothing stops the check.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    error "constraints: $message"
  }
  ::sta::sta_warn_plain $id $message
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_CHECK_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  error "no clocks in the constraints"
}

# Sink edges
# A sink counts at each edge it launches or captures on: a flop at one, an SRAM clock pin at two,
# since the macro captures on the rise and launches its outputs on the fall. A cell whose output
# carries a clock (a clock gate) is part of the tree, not a sink.
proc sink_edges {pin} {
  set found {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role in {"Reg Clk to Q" "Latch En to Q" combinational} && [sta::is_clock [$edge to_pin]]} {
      $edges finish
      return {}
    }
    if {$role in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      foreach arc [$edge timing_arcs] {
        lappend found [$arc from_edge_name]
      }
    }
  }
  $edges finish
  return [lsort -unique $found]
}

# Late arrival of each clock at a pin's transition, from its port, in ns
proc late_arrivals {pin transition} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
    if {$kind eq "ideal"} {
      $paths finish
      error "[get_full_name $pin]: $clock arrives as an ideal clock"
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# Sinks
set sink_pins [all_registers -clock_pins]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend sink_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set sink_pins [lsort -unique $sink_pins]

file mkdir $out
set sink_file [open $out/$corner.sinks.txt w]
set unclocked {}
set samples [dict create]
foreach pin $sink_pins {
  set edges [sink_edges $pin]
  if {![llength $edges]} continue
  set clocked 0
  foreach transition $edges {
    dict for {clock time} [late_arrivals $pin $transition] {
      dict lappend samples $clock [list $time [get_full_name $pin] $transition]
      puts $sink_file [format "%s %s %s %.4f" $clock [get_full_name $pin] $transition $time]
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend unclocked [get_full_name $pin]
  }
}
close $sink_file

# Clock-network slew, ports included
set slew_worst -1.0
set slew_pin ""
set slew_count 0
set network_pins {}
foreach net [sta::find_all_clk_nets] {
  lappend network_pins {*}[get_pins -quiet -of_objects [get_nets [$net getName]]]
}
foreach clock [all_clocks] {
  lappend network_pins {*}[$clock sources]
}
foreach pin $network_pins {
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set slew [sta::time_sta_ui [$vertex slew $transition max]]
      incr slew_count
      if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_pin [get_full_name $pin]
      }
    }
  }
}

# Clock nets with no wire load, as when a net is unrouted or its parasitics were not read
set bare {}
foreach net [sta::find_all_clk_nets] {
  if {[[get_nets [$net getName]] wire_capacitance [sta::cmd_scene] max] <= 0.0} {
    lappend bare [$net getName]
  }
}

# Results
set result [open $out/$corner.txt w]
puts $result "corner $corner"
puts $result "parasitics $parasitics"
foreach clock $clocks {
  if {![dict exists $samples $clock]} {
    puts $result "clock $clock sinks 0"
    continue
  }
  set times [lsort -real -index 0 [dict get $samples $clock]]
  set pins [lsort -unique [lmap sample $times {lindex $sample 1}]]
  set total 0.0
  foreach sample $times {
    set total [expr {$total + [lindex $sample 0]}]
  }
  lassign [lindex $times 0] low low_pin low_edge
  lassign [lindex $times end] high high_pin high_edge
  puts $result [format "clock %s sinks %d samples %d min %.4f mean %.4f max %.4f earliest %s %s latest %s %s" \
    $clock [llength $pins] [llength $times] $low [expr {$total / [llength $times]}] $high \
    $low_pin $low_edge $high_pin $high_edge]
}
puts $result "unclocked [llength $unclocked] [lrange $unclocked 0 9]"
puts $result "bare [llength $bare] [lrange $bare 0 9]"
puts $result [format "slew pins %d max %.4f at %s" $slew_count $slew_worst $slew_pin]
puts $result "end"
close $result
