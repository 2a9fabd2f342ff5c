set input_db 1_floorplan.odb
source flow/common.tcl

set block [ord::get_db_block]

# GLOBAL CONNECTIONS
# Cells, macros and pads. VDDARRAY! is the SRAM bit-cell supply and runs at the
# core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# SIZING
# Full load is estimated at 60 mW of core power, 50 mA a rail at 1.2 V. The
# static drop target of 1.6% allows 19.2 mV a rail from the pads to a cell.
#
# Metal1 rails (0.44 um, 0.307 ohm/um) are fed from every TopMetal1 strap.
# Cells draw about 5e-8 A per um of rail, so a 75.6 um span drops
# 5e-8 * 0.307 * 75.6^2 / 8 = 11 uV, and the via stack to TopMetal1
# (about 14 ohm) carries 4 uA, another 53 uV.
#
# TopMetal1 straps, 4 um at 75.6 um (0.021 ohm/sq), and TopMetal2 straps,
# 10 um at 151.2 um (0.0145 ohm/sq), form sheets of 0.40 and 0.22 ohm/sq.
# Carried across the core by the TopMetal2 sheet alone, fed from both sides,
# the full 50 mA drops 50e-3 * 0.22 / 8 = 1.4 mV.
#
# The ring is 11 um on each layer (1.91 mohm/um on TopMetal1) and is linked
# to the supply bus of every pad, which carries part of the current along the
# edges. Counted on the ring alone, each supply pad sits near the middle of
# its edge and feeds half an edge (1155 um) each way with 6.25 mA, which the
# straps draw off along the way: 6.25e-3 * 1.91e-3 * 1155 / 2 = 6.9 mV.
#
# That totals under 8.5 mV (0.7%), so the grid stays within the target even if
# the measured power is twice the estimate. Narrow TopMetal1 straps keep the
# via stacks, which block Metal2 to Metal5 below them, to 5% of the columns.
#
# The two rails of the ring run side by side round the whole core. The kit's
# rule TM2.bR asks for 5.0 um between TopMetal2 lines where one is wider than
# 5.0 um and they run side by side for more than 50 um, so the rails stand
# 5.0 um apart on both layers. The rails are 11 um wide, so that the outer
# one still ends 29 um from the core, 6 um inside the pad row: the link of
# an inner rail on the north and south edges drops from TopMetal1 to
# TopMetal2 in that gap, and a 12 um ring left only 2.56 um for its vias
# (FLW-0020).
set ring_width 11.0
set ring_spacing 5.0
set ring_offset 2.0
set rail_width 0.44
set top1_width 4.0
set top1_pitch 75.6
set top2_width 10.0
set top2_pitch 151.2

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
  -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
  -offset [expr {$top1_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch \
  -offset [expr {$top2_pitch / 2}] -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The SRAM supply pins run upright on Metal4. Metal5 straps cross them at
# 40 um and join the TopMetal1 straps above. Each macro draws about 1 mA, so
# 2 um straps are ample. Metal5 straps stay over the macros: over the logic
# they would run along the rails, join nothing below, and block the via stacks
# from the rails to TopMetal1 of the other net.
set macro_strap_width 2.0
set macro_strap_pitch 40.0
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend macro_names [$inst getName]
  }
}

define_pdn_grid -name sram -macro -instances $macro_names -grid_over_boundary \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# PAD LINKS ON THE NORTH AND SOUTH EDGES
# pdngen links the pads to the ring only where its TopMetal2 links cross a
# TopMetal1 side of the ring, on the west and east edges. On the north and
# south edges the ring itself is on TopMetal2, so the links are drawn here. A
# link enters the pad on TopMetal2 and drops onto the pad's TopMetal1 supply
# bus. The outer rail starts its link directly. The inner rail first passes
# under the outer rail on TopMetal1, which the pad cells block inside.
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set link_width [expr {round(12.0 * $dbu)}]
set top1_spacing [expr {round(1.64 * $dbu)}]
set top2_spacing [expr {round(2.0 * $dbu)}]

foreach via [$block getVias] {
  if {[$via getBottomLayer] == $top1 && [$via getTopLayer] == $top2 && [$via hasParams]} {
    set template_via $via
    break
  }
}

# A TopVia2 array that fills a rectangle, made once for each size
proc place_link_via {swire x0 y0 x1 y1} {
  global template_via block
  set params [$template_via getViaParams]
  set enclosure_x [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
  set enclosure_y [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  set pitch_x [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set pitch_y [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  set columns [expr {($x1 - $x0 - 2 * $enclosure_x + [$params getXCutSpacing]) / $pitch_x}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure_y + [$params getYCutSpacing]) / $pitch_y}]
  if {$columns < 1 || $rows < 1} {
    utl::error FLW 20 "no room for a pad link via in [expr {$x1 - $x0}] by [expr {$y1 - $y0}]"
  }
  set name pad_link_via_${columns}_$rows
  set via [$block findVia $name]
  if {$via == "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$template_via getViaGenerateRule]
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

proc overlaps {box others spacing} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 + $spacing && $ox0 < $x1 + $spacing && $y0 < $oy1 + $spacing && $oy0 < $y1 + $spacing} {
      return 1
    }
  }
  return 0
}

# Pad geometry in die coordinates, for the orientations of the north and south rows
proc pad_box {inst box} {
  set master [$inst getMaster]
  set origin [$inst getBBox]
  lassign $box x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { set placed [list $x0 $y0 $x1 $y1] }
    MX { set placed [list $x0 [expr {[$master getHeight] - $y1}] $x1 [expr {[$master getHeight] - $y0}]] }
    MY { set placed [list [expr {[$master getWidth] - $x1}] $y0 [expr {[$master getWidth] - $x0}] $y1] }
    R180 {
      set placed [list [expr {[$master getWidth] - $x1}] [expr {[$master getHeight] - $y1}] \
        [expr {[$master getWidth] - $x0}] [expr {[$master getHeight] - $y0}]]
    }
  }
  lassign $placed px0 py0 px1 py1
  return [list [expr {$px0 + [$origin xMin]}] [expr {$py0 + [$origin yMin]}] \
    [expr {$px1 + [$origin xMin]}] [expr {$py1 + [$origin yMin]}]]
}

# The full-width TopMetal1 bus of a supply pin, and the TopMetal2 that the pad blocks
proc pad_bus {inst pin} {
  global top1
  set master [$inst getMaster]
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] == $top1 && [$geometry getDX] == [$master getWidth]} {
        return [pad_box $inst [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]]
      }
    }
  }
  return {}
}

proc pad_blocked_top2 {inst} {
  global top2
  set boxes {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction getTechLayer] == $top2} {
      lappend boxes [pad_box $inst [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]]
    }
  }
  return $boxes
}

set core_box [$block getCoreArea]
set links 0
foreach side {north south} {
  # Rails of this side, inner first
  set rails {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] != $top2 || [$shape getWireShapeType] != "RING"} {
          continue
        }
        if {($side == "north" && [$shape yMin] > [$core_box yMax]) || ($side == "south" && [$shape yMax] < [$core_box yMin])} {
          set distance [expr {$side == "north" ? [$shape yMin] - [$core_box yMax] : [$core_box yMin] - [$shape yMax]}]
          lappend rails [list $distance $net_name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
      }
    }
  }
  lassign [lsort -integer -index 0 $rails] inner outer
  if {$outer == ""} {
    utl::error FLW 21 "no ring rails found on the $side side"
  }

  # Strap ends and other supply shapes near the ring that a link must avoid
  set obstacles(TopMetal1) {}
  set obstacles(TopMetal2) {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
          lappend obstacles([[$shape getTechLayer] getName]) \
            [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }

  foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {!(($side == "north" && [$box yMin] >= [$core_box yMax]) || ($side == "south" && [$box yMax] <= [$core_box yMin]))} {
      continue
    }
    set pad_edge [expr {$side == "north" ? [$box yMin] : [$box yMax]}]
    set blocked [pad_blocked_top2 $inst]

    # The outer rail's link on the west half of the pad, the inner rail's on the east half
    foreach {rail half} [list $outer west $inner east] {
      lassign $rail distance net_name rail_box
      set net [$block findNet $net_name]
      set bus [pad_bus $inst [string tolower $net_name]]
      if {$bus == ""} {
        continue
      }
      lassign $bus bus_x0 bus_y0 bus_x1 bus_y1
      lassign $rail_box rail_x0 rail_y0 rail_x1 rail_y1
      lassign [lindex $outer 2] outer_x0 outer_y0 outer_x1 outer_y1
      if {$side == "north"} {
        set link_start [expr {$rail == $outer ? $rail_y0 : $outer_y1 + $top2_spacing}]
        set top2_span [list $link_start $bus_y1]
        set top1_span [list $rail_y0 $pad_edge]
      } else {
        set link_start [expr {$rail == $outer ? $rail_y1 : $outer_y0 - $top2_spacing}]
        set top2_span [list $bus_y0 $link_start]
        set top1_span [list $pad_edge $rail_y1]
      }
      if {[overlaps [list [$box xMin] {*}[lrange $top2_span 0 0] [$box xMax] {*}[lrange $top2_span 1 1]] $blocked $top2_spacing]} {
        continue
      }

      # First free position in this half of the pad. The inner rail falls
      # back to the west half, because at a corner pad the ring's TopMetal1
      # side can leave no room in the east half.
      set step [expr {round(2.0 * $dbu)}]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set west_range [list [expr {[$box xMin] + round(6.0 * $dbu)}] [expr {$middle - round(2.0 * $dbu) - $link_width}]]
      set east_range [list [expr {$middle + round(2.0 * $dbu)}] [expr {[$box xMax] - round(6.0 * $dbu) - $link_width}]]
      set candidates {}
      foreach range [expr {$half == "west" ? [list $west_range] : [list $east_range $west_range]}] {
        for {set x [lindex $range 0]} {$x <= [lindex $range 1]} {incr x $step} {
          lappend candidates $x
        }
      }

      set placed 0
      foreach x $candidates {
        set top2_box [list $x [lindex $top2_span 0] [expr {$x + $link_width}] [lindex $top2_span 1]]
        set top1_box [list $x [lindex $top1_span 0] [expr {$x + $link_width}] [lindex $top1_span 1]]
        set others2 [lmap item $obstacles(TopMetal2) {if {[lindex $item 0] == $net_name} continue; lrange $item 1 end}]
        # TopMetal1 of the same net counts too. A link laid over a strap end
        # stacks its TopVia2 array on pdngen's at another offset (TV2.b), and
        # one that stops short of a strap or the ring breaks TM1.b.
        set others1 [lmap item $obstacles(TopMetal1) {lrange $item 1 end}]
        if {[overlaps $top2_box $others2 $top2_spacing]} {
          continue
        }
        if {$rail == $inner && [overlaps $top1_box $others1 $top1_spacing]} {
          continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $top2 {*}$top2_box STRIPE
        lappend obstacles(TopMetal2) [list $net_name {*}$top2_box]
        place_link_via $swire $x [expr {max([lindex $top2_box 1], $bus_y0)}] [expr {$x + $link_width}] [expr {min([lindex $top2_box 3], $bus_y1)}]
        if {$rail == $inner} {
          odb::dbSBox_create $swire $top1 {*}$top1_box STRIPE
          lappend obstacles(TopMetal1) [list $net_name {*}$top1_box]
          place_link_via $swire $x [expr {max($rail_y0, [lindex $top1_box 1])}] [expr {$x + $link_width}] [expr {min($rail_y1, [lindex $top1_box 3])}]
          place_link_via $swire $x [expr {max([lindex $top1_box 1], [lindex $top2_box 1])}] [expr {$x + $link_width}] [expr {min([lindex $top1_box 3], [lindex $top2_box 3])}]
        }
        set placed 1
        incr links
        break
      }
      if {!$placed} {
        utl::warn FLW 22 "no room for the $net_name link of [$inst getName]"
      }
    }
  }
}
puts "pad links on the north and south edges: $links"

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_power_grid.odb
