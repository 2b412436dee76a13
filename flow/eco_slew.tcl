# Buffers for loads over the slew bound on the extracted wires, for flow/eco.tcl: procedures only,
# sourced into the repair session, and used where a grade's settings turn eco_slew_split on.
#
# repair_design finds a net whose extracted slew passes its margin, but it buffers on its own wire
# estimate, which can see no violation. On run grade-10 the net net29082 (a buf_16 driving 14 loads
# over about 1.8 mm, 312 fF of wire) stood at 1.039 ns at ss on its two far loads before the repair
# stage's repair_design and after it, and sign-off's electrical check failed on them: the near loads
# were at 0.77 to 0.88 ns, so the slew came from the long branch to the far pair, not from the driver.
# Each such net gets a buffer that takes the loads over the bound: it stands at the pin of the net that
# is not over the bound (a near load or the driver) nearest to the centre of those loads, which is
# where their branch leaves the rest of the net, so that the driver no longer sees the branch's wire.
# Where every load is over the bound it stands halfway between the driver and their centre.

# The slew limit that the constraints set on the design, in ns
proc constraint_slew_limit {sdc} {
  set channel [open $sdc r]
  set text [read $channel]
  close $channel
  if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> limit]} {
    error "eco: no set_max_transition on the design in $sdc"
  }
  return $limit
}

# Location of a terminal's shapes (an instance terminal or a port), in um
proc terminal_location {term} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[string match "*dbBTerm*" $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [$term getAvgXY] ok x y
  if {!$ok} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Input pins of signal nets whose slew stands above bound (ns), grouped by net: a dict from the net's
# name to a list of {sta_pin slew}
proc slew_loads_over {bound} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $bound} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict lappend over [$net getName] [list $pin $slew]
  }
  return $over
}

# Splits each signal net that has a load over (100 - margin)% of limit: a buffer of master cell takes
# those loads. Returns the buffers made; the buffers and their nets are named from name, to which
# insert_buffer appends a number.
proc split_slew_loads {limit margin cell name} {
  set bound [expr {(1.0 - $margin / 100.0) * $limit}]
  set block [ord::get_db_block]
  set made {}
  dict for {net_name loads} [slew_loads_over $bound] {
    set net [$block findNet $net_name]
    set far_pins {}
    set far_terms {}
    set worst 0.0
    foreach load $loads {
      lassign $load pin slew
      lappend far_pins $pin
      lappend far_terms [sta::sta_to_db_pin $pin]
      set worst [expr {max($worst, $slew)}]
    }
    set cx 0.0
    set cy 0.0
    foreach term $far_terms {
      lassign [terminal_location $term] x y
      set cx [expr {$cx + $x / [llength $far_terms]}]
      set cy [expr {$cy + $y / [llength $far_terms]}]
    }
    set driver ""
    set near {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [lsearch -exact $far_terms $iterm] < 0} {
        lappend near $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver $bterm
        }
      }
    }
    if {$driver eq ""} {
      error "eco: net $net_name has loads over $bound ns of slew and no driver"
    }
    if {[llength $near]} {
      set best ""
      foreach term [concat $near [list $driver]] {
        lassign [terminal_location $term] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set location [list $x $y]
        }
      }
    } else {
      lassign [terminal_location $driver] x y
      set location [list [expr {($x + $cx) / 2.0}] [expr {($y + $cy) / 2.0}]]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $far_pins -location $location \
      -buffer_name $name -net_name ${name}net]
    set inst [$block findInst [get_full_name $buffer]]
    if {$inst eq "NULL"} {
      error "eco: insert_buffer made no instance $name on $net_name"
    }
    puts [format "ECO: %s on %s takes %d of its %d loads over %.3f ns of slew (worst %.3f ns), at (%.1f, %.1f) um" \
      [$inst getName] $net_name [llength $far_pins] [expr {[llength $far_pins] + [llength $near]}] $bound $worst \
      {*}$location]
    lappend made $inst
  }
  return $made
}
