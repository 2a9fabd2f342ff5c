source flow/common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-9) * $grid * 1000.0) / 1000.0}]
}

# DIE AND CORE
# The core side is the one figure to change when the outline is fixed from the
# measured cell area at 52% utilization. Everything below derives from it.
set core_side 2284.5

# From the die edge inwards: seal ring and bond pad (70 um each), the pad row
# (180 um) and the space that holds the core ring.
set seal_and_bond 140.0
set pad_depth 180.0
set ring_space 35.0

# The core corners sit on the cell pin grid: 0.48 um in x and the row height
# of 3.78 um in y.
set margin [expr {$seal_and_bond + $pad_depth + $ring_space}]
set die_side [snap [expr {$core_side + 2 * $margin}] 0.48]
set core_x0 [snap $margin 0.48]
set core_y0 [snap $margin 3.78]
set core_x1 [expr {$die_side - $core_x0}]
set core_y1 [expr {$die_side - $core_y0}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_routing_tracks
set_routing_rules
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]
puts [format "die %.2f um square, core %.2f by %.2f um" $die_side [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# PAD RING
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $seal_and_bond

proc pads {port args} {
  set names {}
  foreach bit $args {
    lappend names u_pad_${port}_$bit
  }
  return $names
}

proc range_of {first last} {
  set values {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend values $i
  }
  return $values
}

# Each list runs in the direction of the data flow round the ring. Ingress
# runs down the west edge from the top and on along the south edge from the
# west. Egress runs up the east edge from the bottom and on along the north
# edge from the east. The west and east edges take as many bus pads as fit
# with some margin, so that the spill stays short, and each forwarded clock
# sits in the middle of its bus with its credit pad beside it. The core
# supply pair sits in the middle of each edge.
set west_pads [concat \
  u_pad_ingress_rst_n u_pad_ingress_valid u_pad_ingress_control \
  [pads ingress_data {*}[range_of 0 2]] \
  u_pad_iovdd_west u_pad_iovss_west \
  [pads ingress_data {*}[range_of 3 7]] \
  u_pad_vdd_west u_pad_vss_west \
  [pads ingress_data {*}[range_of 8 14]] \
  u_pad_ingress_clk u_pad_ingress_credit \
  [pads ingress_data {*}[range_of 15 17]]]
set south_pads [concat \
  [pads ingress_data {*}[range_of 18 24]] \
  u_pad_vdd_south u_pad_vss_south \
  [pads ingress_data {*}[range_of 25 31]]]
set east_pads [concat \
  u_pad_egress_valid u_pad_egress_first \
  [pads egress_data {*}[range_of 0 3]] \
  u_pad_iovdd_east u_pad_iovss_east \
  [pads egress_data {*}[range_of 4 8]] \
  u_pad_vdd_east u_pad_vss_east \
  [pads egress_data {*}[range_of 9 15]] \
  u_pad_egress_clk u_pad_egress_credit \
  [pads egress_data {*}[range_of 16 18]]]
set north_pads [concat \
  [pads egress_data {*}[range_of 19 31]] \
  u_pad_vdd_north u_pad_vss_north \
  u_pad_clk u_pad_rst_n \
  u_pad_ring_clk u_pad_ring_rst_n u_pad_ring_in u_pad_ring_out u_pad_ring_irq \
  u_pad_scan_en u_pad_test_mode]

# Pads are spread evenly along each row, on whole microns so that the I/O
# fillers close every gap. Rows count from the south and from the west, so
# the west and north lists are placed from the far end of their rows.
set row_start [expr {$seal_and_bond + $pad_depth}]
set row_length [expr {$die_side - 2 * $row_start}]
set pad_width 80.0
foreach {row names reversed} [list \
    IO_WEST $west_pads 1 IO_SOUTH $south_pads 0 \
    IO_EAST $east_pads 0 IO_NORTH $north_pads 1] {
  set count [llength $names]
  set slot [expr {$row_length / $count}]
  if {$slot < $pad_width + 2.0} {
    utl::error FLW 1 "$row holds $count pads, too many for ${row_length} um"
  }
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {$reversed ? $count - 1 - $i : $i}]
    set location [expr {round($row_start + ($position + 0.5) * $slot - $pad_width / 2)}]
    place_pad -row $row -location $location [lindex $names $i]
  }
}

# Supply pins of the pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Every slot is at least 2 um wider than its pad, so a filler stands between
# each supply pad and its neighbours, where abutting pads break the kit's rules.
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# The kit's I/O cells have no pad opening of their own. The bond pad lies
# outside each cell, between the pad row and the seal ring.
set pad_names {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_names [$inst getName]
  }
}

# The bond pad stands 5 um off its cell, and a bridge as wide as the pad
# joins the two. Abutted, only the cell's 3 um pad strip would lie between
# the bond pad and the cell, under the 7 um exit length that Pad.fR asks on
# each layer of the stack. Bridge and strip give 8 um. The bridge is drawn on
# Metal3 to Metal5 here, and on TopMetal1 and TopMetal2 by the GDS merge
# alone, since signal wiring ends on Metal5.
place_bondpad -bond bondpad_70x70 $pad_names -offset [list 5.0 [expr {-$seal_and_bond / 2}]]

# place_bondpad joins a bond pad to its net and its port only where the two
# pins touch, so each pad is placed abutted and then moved out.
set bond_gap [expr {round(5.0 * $dbu)}]
foreach name $pad_names {
  set pad_box [[$block findInst $name] getBBox]
  set bond [$block findInst IO_BOND_$name]
  set bond_box [$bond getBBox]
  lassign [list [$bond_box xMin] [$bond_box yMin] [$bond_box xMax] [$bond_box yMax]] x0 y0 x1 y1
  if {$y1 <= [$pad_box yMin]} {
    lassign [list 0 [expr {-$bond_gap}]] dx dy
    set bridge [list $x0 [expr {$y1 - $bond_gap}] $x1 $y1]
  } elseif {$y0 >= [$pad_box yMax]} {
    lassign [list 0 $bond_gap] dx dy
    set bridge [list $x0 $y0 $x1 [expr {$y0 + $bond_gap}]]
  } elseif {$x1 <= [$pad_box xMin]} {
    lassign [list [expr {-$bond_gap}] 0] dx dy
    set bridge [list [expr {$x1 - $bond_gap}] $y0 $x1 $y1]
  } else {
    lassign [list $bond_gap 0] dx dy
    set bridge [list $x0 $y0 [expr {$x0 + $bond_gap}] $y1]
  }
  set status [$bond getPlacementStatus]
  $bond setPlacementStatus PLACED
  lassign [$bond getLocation] x y
  $bond setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $bond setPlacementStatus $status

  set net [[$bond findITerm pad] getNet]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
      lassign [lindex $boxes 0] layer bx0 by0 bx1 by1
      if {$bx0 < $x0 || $by0 < $y0 || $bx1 > $x1 || $by1 > $y1} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer bx0 by0 bx1 by1
        odb::dbBox_create $pin $layer [expr {$bx0 + $dx}] [expr {$by0 + $dy}] [expr {$bx1 + $dx}] [expr {$by1 + $dy}]
      }
      $pin setPlacementStatus $status
    }
  }

  set swire [odb::dbSWire_create $net FIXED]
  foreach layer {Metal3 Metal4 Metal5} {
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}$bridge IOWIRE
  }
}

# PORT PINS
# Each port's pin lands on the top layer of its bond pad. Signal routing
# ends on Metal5, so the signal ports move to Metal5 of the same stack.
# Supply ports stay on TopMetal2.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set rects [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach rect $rects {
      odb::dbBox_create $pin $metal5 {*}$rect
    }
    $pin setPlacementStatus $status
  }
}
remove_io_rows

# MACROS
# Every macro has all its pins on its bottom edge in R0. The north row faces
# them down and the south row up into the channels. The spine stands back to
# back, half A facing north and half B facing south.
set macro_halo 40.0
set spine_halo 20.0

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] == "BLOCK" && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 2 "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

foreach bank {0 1 2 3 4 5 6 7} {
  set macro(bank_$bank) [find_macro "u_buffer_banks\[./\]u_bank_$bank\[./\]u_macro\$"]
}
set macro(table_a) [find_macro {u_table_stage[./]u_table_a[./]u_macro$}]
set macro(table_b) [find_macro {u_table_stage[./]u_table_b[./]u_macro$}]

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}
proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

set bank_width [macro_width $macro(bank_0)]
set bank_height [macro_height $macro(bank_0)]
set table_width [macro_width $macro(table_a)]
set table_height [macro_height $macro(table_a)]

# Macro corners sit on the track grid, 0.48 um in x and 0.42 um in y. Each
# coordinate is snapped away from its neighbour, so no halo shrinks, and a
# macro flush with the core top is snapped down into the core. The SRAM pins
# lie on no common grid, so place_macro must not move the macro to align
# them. FIRM is written as FIXED in DEF.
proc snap_down {value grid} {
  return [expr {round(floor($value / $grid + 1e-9) * $grid * 1000.0) / 1000.0}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc right_edge {inst} {
  return [expr {[[$inst getBBox] xMax] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

proc left_edge {inst} {
  return [expr {[[$inst getBBox] xMin] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

# North row from the west core edge, leaving the north-east corner free
set north_y [snap_down [expr {$core_y1 - $bank_height}] 0.42]
put_macro $macro(bank_0) $core_x0 $north_y R0
put_macro $macro(bank_1) [snap [expr {[right_edge $macro(bank_0)] + $macro_halo}] 0.48] $north_y R0
put_macro $macro(table_a) [snap [expr {[right_edge $macro(bank_1)] + $macro_halo}] 0.48] \
  [snap_down [expr {$core_y1 - $table_height}] 0.42] R0
set north_gap [expr {$core_x1 - [right_edge $macro(table_a)]}]

# South row ending at the east core edge, leaving the south-west corner free
put_macro $macro(bank_5) [snap_down [expr {$core_x1 - $bank_width}] 0.48] $core_y0 MX
put_macro $macro(bank_4) [snap_down [expr {[left_edge $macro(bank_5)] - $macro_halo - $bank_width}] 0.48] $core_y0 MX
put_macro $macro(table_b) [snap_down [expr {[left_edge $macro(bank_4)] - $macro_halo - $table_width}] 0.48] $core_y0 MX
set south_gap [expr {[left_edge $macro(table_b)] - $core_x0}]

# Spine across the middle, 400 um from the west edge where the ingress logic sits
set spine_west 400.0
set middle [expr {($core_y0 + $core_y1) / 2}]
set upper_y [snap [expr {$middle + $spine_halo / 2}] 0.42]
set lower_y [snap_down [expr {$middle - $spine_halo / 2 - $bank_height}] 0.42]
set x [snap [expr {$core_x0 + $spine_west}] 0.48]
put_macro $macro(bank_2) $x $upper_y MX
put_macro $macro(bank_6) $x $lower_y R0
set x [snap [expr {[right_edge $macro(bank_2)] + $macro_halo}] 0.48]
put_macro $macro(bank_3) $x $upper_y MX
put_macro $macro(bank_7) $x $lower_y R0
set spine_east [expr {$core_x1 - [right_edge $macro(bank_3)]}]
puts [format "corner gaps: north-east %.1f um, south-west %.1f um; spine ends: west %.1f um, east %.1f um" \
  $north_gap $south_gap $spine_west $spine_east]

# HALOS
# Cells are kept out of the channels between neighbouring macros: 40 um
# between macros in a row or column pair, 20 um between the spine rows.
proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc block_gap {first second} {
  lassign [macro_box $first] ax0 ay0 ax1 ay1
  lassign [macro_box $second] bx0 by0 bx1 by1
  if {$ax1 <= $bx0 || $bx1 <= $ax0} {
    set box [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    set gap [expr {[lindex $box 2] - [lindex $box 0]}]
  } else {
    set box [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    set gap [expr {[lindex $box 3] - [lindex $box 1]}]
  }
  odb::dbBlockage_create [ord::get_db_block] {*}$box
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "halo %s to %s: %.2f um" [$first getName] [$second getName] [expr {double($gap) / $dbu}]]
}

foreach {first second} {
  bank_0 bank_1  bank_1 table_a
  table_b bank_4  bank_4 bank_5
  bank_2 bank_3  bank_6 bank_7
  bank_2 bank_6  bank_3 bank_7
} {
  block_gap $macro($first) $macro($second)
}

# ROWS
# Rows under the macros are removed. Cells stay out of the halos by the
# blockages above.
cut_rows

# SCAN FLOPS
# Every flop becomes its scan twin here, before the power grid, because
# scan_replace crashes on this kit once the grid exists. Stitching follows
# global placement.
scan_replace

write_db $build_dir/1_floorplan.odb
