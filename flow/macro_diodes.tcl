# DIODES AT THE SRAMS
# The SRAMs' LEF gives each input an antenna gate area of about 0.2 um2 and
# the metal of the macro's own wire behind the pin, but check_antennas and
# repair_antennas judge the nets that cross a macro's edge without the metal
# and gates inside it. Measured on the GDS with the kit's antenna deck, in
# the stricter form that counts a diode only from the metal that joins it,
# the layout of release 1.2 broke the ratio of 200 on five such nets, at
# 225 to 237, and a new route moves those faults to other nets. So every
# signal input of an SRAM gets a diode beside its pin, and every gate that
# an SRAM output drives gets one beside its cell.
#
# The procedure adds only what is missing: a pin or gate that already has a
# diode of its net within macro_diode_reach is left alone. It runs before
# global routing and again after each repair that can put a new net between
# a diode and its pin (a buffer in front of an SRAM input, a hold delay
# cell), so it names its cells with a prefix of the caller's. The caller
# legalizes and routes them.
set macro_diode_cell sg13g2_antennanp
# Legalizing the diodes on the placed database moved them up to 26.6 um
# from the spot that they were given.
set macro_diode_reach 30.0

proc macro_diode_near {net x y} {
  global macro_diode_cell macro_diode_reach
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] != $macro_diode_cell} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {double($dx + $dy) / $units <= $macro_diode_reach} {
      return 1
    }
  }
  return 0
}

proc macro_diode_add {net x y prefix} {
  global macro_diode_cell
  set block [ord::get_db_block]
  set name ${prefix}[incr ::macro_diode_name]
  while {[$block findInst $name] != "NULL"} {
    set name ${prefix}[incr ::macro_diode_name]
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $macro_diode_cell] $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  set ::diodes_unestimated 1
}

# Adds the missing diodes and returns the counts of those added beside SRAM
# pins and beside gates.
proc macro_diodes {prefix} {
  global macro_diode_cell
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set diode_width [[[ord::get_db] findMaster $macro_diode_cell] getWidth]
  set row_height [[[ord::get_db] findMaster $macro_diode_cell] getHeight]
  if {![info exists ::macro_diode_name]} {
    set ::macro_diode_name 0
  }
  set at_pins 0
  set at_gates 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          utl::error FLW 90 "SRAM pin [$macro getName]/[[$iterm getMTerm] getName] has no shape"
        }
        if {[macro_diode_near $net $x $y]} {
          continue
        }
        # The first row outside the edge that holds the pin
        if {$y - [$box yMin] < [$box yMax] - $y} {
          set diode_y [expr {[$box yMin] - $row_height}]
        } else {
          set diode_y [$box yMax]
        }
        macro_diode_add $net [expr {$x - $diode_width / 2}] $diode_y $prefix
        incr at_pins
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] isBlock]
              || [[$gate getMaster] getName] == $macro_diode_cell} {
            continue
          }
          lassign [$load getAvgXY] found x y
          if {!$found} {
            utl::error FLW 91 "gate pin [$gate getName]/[[$load getMTerm] getName] has no shape"
          }
          if {[macro_diode_near $net $x $y]} {
            continue
          }
          set gate_box [$gate getBBox]
          macro_diode_add $net [$gate_box xMax] [$gate_box yMin] $prefix
          incr at_gates
        }
      }
    }
  }
  puts "diodes added beside SRAM pins: $at_pins, beside gates that SRAMs drive: $at_gates"
  return [list $at_pins $at_gates]
}

# SRAM input pins and gates driven by SRAMs that have no diode of their net
# within reach, for the stage reports
proc macro_diodes_missing {} {
  set block [ord::get_db_block]
  set missing 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {![macro_diode_near $net $x $y]} {
          incr missing
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] isBlock]
              || [[$gate getMaster] getName] == $::macro_diode_cell} {
            continue
          }
          lassign [$load getAvgXY] found x y
          if {![macro_diode_near $net $x $y]} {
            incr missing
          }
        }
      }
    }
  }
  return $missing
}
