# Buffers beside SRAM pins, for flow/eco.tcl: procedures only, sourced into the repair session.
#
# Two kinds of net end at an SRAM pin with a long wire that the other repairs do not shorten:
# - Inputs whose met3 or met4 run to the pin breaks the antenna rule. The pin's gate area is 0.06 um2,
#   so the side-area ratio of a few hundred um of met3 or met4 passes what diodes can allow (11,600):
#   run route-06 ended with ten such nets at ratios of 8,922 to 16,738 after two rounds of diodes.
#   A buffer beside the pin leaves a short wire at the pin, and the long wire then ends at the buffer's
#   input (0.2475 um2 for buf_4), where the ratio falls by four and diodes can take the rest.
# - Outputs (dout1) whose routed load is close to the macro's capacitance limit. repair_design finds
#   them on the extracted wires but buffers on its own wire estimate, which sees no violation: on run
#   route-06 it counted u_engine.u_bank1.u_sram/dout1[20] (27.46 fF of 27.56 after extraction) as
#   repaired and inserted nothing, and sign-off measured 27.68 fF on the final layout. A buffer
#   beside the pin takes the long wire off the macro's output.

# The buffer put beside such a pin
set macro_pin_buffer sky130_fd_sc_hd__buf_4

# Instances whose master is a block (the SRAMs)
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# The STA pin of a macro's terminal, found by name (OpenSTA reads a bus bit's brackets in a name as
# its index, so they stand unescaped; the SRAMs' instance names have none)
proc macro_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco: no timing pin for $name"
  }
  return $pin
}

# Macro input terminals that a check_antennas report names as violated. The report gives each net
# as "Net: name", then each of its gates as "  Pin:   instance/terminal (master)", then that gate's
# layers, a broken rule marked (VIOLATED). Every net that the report opens must be read with a gate,
# and their count must equal the count that check_antennas returned, or the procedure fails.
proc antenna_macro_pins {report count} {
  set block [ord::get_db_block]
  set channel [open $report r]
  set nets {}
  set pins {}
  set net ""
  set gate ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)$} $line -> name]} {
      set net $name
      set gate ""
      dict set nets $net 0
    } elseif {[regexp {^  Pin:\s+(\S+)/([^/ ]+) \((\S+)\)$} $line -> inst_name term master]} {
      if {$net eq ""} {
        error "eco: antenna report $report names a pin before a net: $line"
      }
      set gate [list $inst_name $term $master]
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$gate eq ""} {
        error "eco: antenna report $report marks a violation outside a pin: $line"
      }
      dict set nets $net 1
      lassign $gate inst_name term master
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: antenna report $report names an unknown instance $inst_name"
      }
      if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm $term]
        if {$iterm eq "NULL"} {
          error "eco: antenna report $report names an unknown terminal $inst_name/$term"
        }
        if {[lsearch -exact $pins $iterm] < 0} {
          lappend pins $iterm
        }
      }
    }
  }
  close $channel
  set read 0
  dict for {net violated} $nets {
    incr read $violated
  }
  if {$read != $count} {
    error "eco: antenna report $report gives $read violated nets, check_antennas counted $count"
  }
  return $pins
}

# The smallest max_capacitance of a macro's Liberty view, in pF; the SRAMs give one value to every output
proc macro_cap_limit {lib_file} {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set limits [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $text]
  if {![llength $limits]} {
    error "eco: no max_capacitance in $lib_file"
  }
  set limit {}
  foreach {- value} $limits {
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  return $limit
}

# Macro output terminals whose net's capacitance at the slow scene stands above (100 - margin)% of the
# limit. Prints each macro output whose load is within 20% of its limit, with its figures.
proc loaded_macro_outputs {lib_dir margin} {
  set scene [sta::find_scene slow]
  set pins {}
  set limits {}
  foreach inst [macro_insts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $limits $master]} {
      dict set limits $master [macro_cap_limit $lib_dir/$master.lib]
    }
    set limit [dict get $limits $master]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [get_nets -of_objects [macro_sta_pin $iterm]]
      set cap [expr {[$net capacitance $scene max] * 1e12}]
      if {$cap > 0.8 * $limit} {
        puts [format "eco: %s/%s drives %.2f fF, limit %.2f fF" [$inst getName] \
          [[$iterm getMTerm] getName] [expr {$cap * 1e3}] [expr {$limit * 1e3}]]
      }
      if {$cap > (1.0 - $margin / 100.0) * $limit} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Inserts a buffer of master cell beside a macro terminal: for an input it drives the terminal alone,
# for an output it takes every load of the terminal's net. The buffer is put at the terminal; the
# repair stage's detailed_placement moves it to the nearest free site. The buffer and its output net
# are named from name, to which insert_buffer appends a number (without names it segfaults in this
# OpenROAD, in makeNewInstName).
proc buffer_macro_pin {iterm cell name} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "eco: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set pin [macro_sta_pin $iterm]
  if {[$iterm isOutputSignal]} {
    set net [get_nets -of_objects $pin]
    set made [insert_buffer -buffer_cell $cell -net $net -location $location -buffer_name $name -net_name ${name}net]
  } else {
    set made [insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name $name -net_name ${name}net]
  }
  set inst [[ord::get_db_block] findInst [get_full_name $made]]
  if {$inst eq "NULL"} {
    error "eco: insert_buffer made no instance $name"
  }
  return $inst
}
