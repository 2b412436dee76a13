# Netlist of a database for the gate-level power runs
# openroad -no_init -exit tests/power/power_netlist.tcl, with POWER_DATABASE and POWER_NETLIST set
read_db $::env(POWER_DATABASE)
set block [ord::get_db_block]

# Stitching moves each scan_out port off the net of its tie buffer, and that net keeps the port's
# name, so write_verilog would put a second driver on the port. Clock tree synthesis names some
# nets after the buffer that drives them, which Verilog rejects in one scope. Both kinds are
# renamed in this session only; the power runs name pins by instance, not by net.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  set bterm [$block findBTerm $name]
  if {($bterm ne "NULL" && [$bterm getNet] ne $net) || [dict exists $instances $name]} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "Renamed $renamed nets"

# Cells with supply pins alone (taps, fillers, decaps) carry no logic and are left out.
set skipped {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend skipped [$master getName]
    }
  }
}
write_verilog -remove_cells $skipped $::env(POWER_NETLIST)
puts "Netlist $::env(POWER_NETLIST)"
