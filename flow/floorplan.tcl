# Die, core, macros, pins and keep-outs
set checkpoint 2_scan
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell and macro area of the netlist, against the fixed outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set row_height 2.72
set site_width 0.46
lassign $core_box core_x0 core_y0 core_x1 core_y1
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, %.0f um2 at %.2f utilization, drawn %.0f um2 (%.3f)" \
  $cell_area $macro_area $core_area $core_utilization [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}] \
  [expr {($cell_area + $macro_area) / ($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]]

initialize_floorplan -site $site -die_area [list 0 0 {*}$die_size] -core_area $core_box
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set middle [expr {($core_x0 + $core_x1) / 2}]

# Macros are found by instance name; each returns its width and height
proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}
proc size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Macros go exactly where the arithmetic puts them, x on the site grid of the rows
proc put {inst x y orientation} {
  global core_x0 site_width
  set x [expr {$core_x0 + $site_width * round(($x - $core_x0) / $site_width)}]
  set y [expr {0.005 * round($y / 0.005)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# SRAM top edges sit 1.5 um below a multiple of 6.9 um, the global router's gcell. The router closes the
# gcell row that holds a macro's top edge to vertical wires, so it must hold no cell pins: with the
# 4 um keep-out the first row then starts in the next gcell row.
proc top_down {y} {
  global macro_top_step macro_top_offset
  return [expr {floor(($y - $macro_top_offset) / $macro_top_step) * $macro_top_step + $macro_top_offset}]
}
proc top_up {y} {
  global macro_top_step macro_top_offset
  return [expr {ceil(($y - $macro_top_offset) / $macro_top_step) * $macro_top_step + $macro_top_offset}]
}

# Row A: the four banks in quarter columns, mirrored so their read data faces the band
set column [expr {$core_width / 4}]
set bank_top [top_down [expr {$core_y1 - $north_strip}]]
foreach index {0 1 2 3} {
  set inst [macro "*u_bank$index.u_sram"]
  lassign [size $inst] width height
  set x [expr {$core_x0 + ($index + 0.5) * $column - $width / 2}]
  put $inst $x [expr {$bank_top - $height}] $bank_orientation
}
set band_top [expr {$bank_top - $height}]

# Row B: the coefficients west of the trunk gap at mid-width, the spectra east of it,
# read data facing the band. The gap keeps 20 um beyond the channels on either side.
set trunk_half [expr {$trunk_gap_min / 2 + $macro_channel + 20}]
set row_b_top 0.0
set east_edge [expr {$middle - $trunk_half}]
foreach pattern {*u_coef_im.u_sram *u_coef_re.u_sram} {
  set inst [macro $pattern]
  lassign [size $inst] width height
  set top [top_up [expr {$core_y0 + $south_strip + $height}]]
  put $inst [expr {$east_edge - $width}] [expr {$top - $height}] R0
  set east_edge [expr {$east_edge - $width - 3 * $macro_channel}]
  set row_b_top [expr {max($row_b_top, $top)}]
}
set inst [macro *u_spectra.u_sram]
lassign [size $inst] width height
set top [top_up [expr {$core_y0 + $south_strip + $height}]]
put $inst [expr {$middle + $trunk_half}] [expr {$top - $height}] R0
set row_b_top [expr {max($row_b_top, $top)}]
set band_bottom $row_b_top

# Overlap buffer at the west end of the band beside the input stage
set inst [macro "*u_overlap.u_sram"]
lassign [size $inst] width height
set top [top_down [expr {($band_top + $band_bottom + $height) / 2}]]
put $inst [expr {$core_x0 + 2 * $macro_channel}] [expr {$top - $height}] R0

# Soft blockages in the channels between neighbouring macros of a row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach left $macros {
  foreach right $macros {
    set gap [expr {[$right xMin] - [$left xMax]}]
    set y0 [expr {max([$left yMin], [$right yMin])}]
    set y1 [expr {min([$left yMax], [$right yMax])}]
    if {$gap > 0 && $gap < 4 * $macro_channel * $dbu && $y1 > $y0} {
      set blockage [odb::dbBlockage_create $block [$left xMax] $y0 [$right xMin] $y1]
      $blockage setSoft
    }
  }
}

if {$pins_file eq ""} {
  # Pins by interface; core_clk at the middle of the south edge, below the trunk
  place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $middle 0] -pin_size {0.28 2.0} -force_to_die_boundary
  set band [list [expr {$band_bottom + $macro_channel}] [expr {$band_top - $macro_channel}]]
  set_io_pin_constraint -region left:[join $band -] -pin_names {fe_tdata[*] fe_tvalid fe_tready}
  set_io_pin_constraint -region right:[join $band -] -pin_names {sym_data[*] sym_valid sym_ready}
  set_io_pin_constraint -region top:* -pin_names {axil_*}
  set_io_pin_constraint -region bottom:[expr {$middle - 60}]-[expr {$middle + 60}] \
    -pin_names {cfg_clk fe_clk fec_clk core_rst_n cfg_rst_n fe_rst_n fec_rst_n pm_stop_req pm_stop_ack}
  set_io_pin_constraint -region bottom:[expr {$middle - 400}]-[expr {$middle + 400}] \
    -pin_names {test_mode scan_en scan_in[*] scan_out[*]}
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2
} else {
  # Pins drawn as the file gives them: layer, shape in database units and placement status
  proc pin {name layer x0 y0 x1 y1 status} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins file: the block has no port $name"
    }
    if {[llength [$bterm getBPins]] != 0} {
      error "pins file: port $name is drawn twice"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
  }
  source $pins_file
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "pins file: port [$bterm getName] has no pin"
    }
  }
  puts "Pins: [llength [$block getBTerms]] ports drawn from $pins_file"
}

# Tie cells
# Synthesis leaves one tie cell for each value, whose nets ran across the die to 59 macro pins at up
# to 4.7 ns of slew. Each load gets its own tie cell, which the placer puts beside it.
repair_tie_fanout $tie_cell/LO
repair_tie_fanout $tie_cell/HI

# Macros stay where they are, and must be legal.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
source flow/checks.tcl
check_macros

write_db $out/3_floorplan.odb
