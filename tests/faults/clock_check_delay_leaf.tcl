# One core_clk flop behind a chain of delay cells, for make clock-check-fault
# openroad -no_init -exit tests/faults/clock_check_delay_leaf.tcl, with CLOCK_FAULT_DATABASE and CLOCK_FAULT_OUT set
set database $::env(CLOCK_FAULT_DATABASE)
set out $::env(CLOCK_FAULT_OUT)
set_thread_count 4
file mkdir $out

read_db $database
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# First flop by name on a leaf of the datapath tree
set flop ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  if {[string match clknet_leaf_*_clk_dp [[$clock_pin getNet] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "$database has no flop on a clk_dp leaf"
}
set pin_name [$flop getName]/CLK
set leaf [[[$flop findITerm CLK] getNet] getName]

# Four cells add about 3.4 ns at ss and 1.4 ns at ff, so the flop lands past the 0.7 ns skew limit at
# every corner wherever it sits in the tree.
lassign [$flop getLocation] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
for {set index 0} {$index < 4} {incr index} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins [get_pins $pin_name] \
    -location $location -buffer_name clock_fault_delay_$index -net_name clock_fault_delay_$index
}
set pin_name [get_full_name [get_pins $pin_name]]
puts "Delayed $pin_name behind 4 cells on $leaf"

set pin_file [open $out/delayed_pin.txt w]
puts $pin_file $pin_name
close $pin_file
write_db $out/delayed.odb
