# A copy of the placed design broken on purpose, which check_floorplan must reject
read_db $::env(FLOW_OUT)/5_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setPlacementStatus PLACED
      return $inst
    }
  }
  error "no instance matches $pattern"
}

# Bank 2 turned the other way from the rest of row A
set bank [find_macro *u_bank2.u_sram]
lassign [$bank getLocation] x y
$bank setOrient [expr {[$bank getOrient] eq "R0" ? "MX" : "R0"}]
$bank setLocation $x $y

# Spectra moved west into the trunk gap
set spectra [find_macro *u_spectra.u_sram]
lassign [$spectra getLocation] x y
$spectra setLocation [expr {$x - 150 * $dbu}] $y

# Bank 1 pushed against bank 0, inside its channel
set bank0 [find_macro *u_bank0.u_sram]
set bank1 [find_macro *u_bank1.u_sram]
lassign [$bank1 getLocation] x y
$bank1 setLocation [expr {[[$bank0 getBBox] xMax] + 10 * $dbu}] $y

# The last chain's output taken from another flop
set scan_out [$block findBTerm {scan_out[15]}]
$scan_out disconnect
$scan_out connect [[$bank0 findITerm {dout1[0]}] getNet]

# Die grown by 10 um to the east, off the fixed outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10 * $dbu}] [$die yMax]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(FLOW_OUT)/bad_floorplan.odb
