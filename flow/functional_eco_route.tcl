# Functional ECO: detailed route of the edited nets, then antenna rounds, each in a session of its own
# Reads ECO_EDIT_CHECKPOINT (flow/eco_netlist.py) and writes 9_eco for flow/final.tcl.
source flow/settings.tcl
source flow/late_settings.tcl
set out $::env(FLOW_OUT)
set edit $::env(ECO_EDIT_CHECKPOINT)

# The base's repair stage keeps a database whose reroute fails; here a failed route stops the stage.
proc route_edit {route_in route_out} {
  global eco_route_attempts
  set ::env(ECO_ROUTE_IN) $route_in
  set ::env(ECO_ROUTE_OUT) $route_out
  for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
    set status [catch {exec openroad -no_init -exit flow/eco_route.tcl >@ stdout 2>@ stderr} message options]
    if {!$status} {
      return
    }
    set code [lindex [dict get $options -errorcode] 0]
    set exit_code [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
    if {$exit_code != 3} {
      error "the route of $route_in failed: $message"
    }
    puts "ECO: attempt $attempt of the route of $route_in stopped on DRT-1231"
  }
  error "$eco_route_attempts attempts of the route of $route_in stopped on DRT-1231"
}

file copy -force $out/$edit.odb $out/2_route_in.odb
route_edit 2_route_in 2_routed
set current 2_routed

# Repair of the new cells on the extracted route (flow/eco_repair.py), where the stage asks for it.
# The spares' tie nets need none.
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR)} {
  set ::env(ECO_REPAIR_IN) 2_routed
  set ::env(ECO_REPAIR_OUT) 2_repaired
  exec openroad -python -exit flow/eco_repair.py >@ stdout 2>@ stderr
  route_edit 2_repaired 2_rerouted
  set current 2_rerouted
}

# Antenna rounds, as in the base's repair stage (flow/eco_antenna.tcl)
for {set round 1} {$round <= 3} {incr round} {
  set ::env(ANTENNA_IN) $current
  set ::env(ANTENNA_OUT) 3_antenna_unrouted
  set status [catch {exec openroad -no_init -exit flow/eco_antenna.tcl >@ stdout 2>@ stderr} message options]
  if {$status} {
    set code [lindex [dict get $options -errorcode] 0]
    set exit_code [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
    if {$exit_code == 4} {
      puts "ECO: no net breaks an antenna rule after round [expr {$round - 1}]"
      break
    }
    error "the antenna repair of round $round failed: $message"
  }
  route_edit 3_antenna_unrouted 3_antenna_$round
  set current 3_antenna_$round
}
file copy -force $out/$current.odb $out/9_eco.odb
puts "ECO: the route passes on $current"
