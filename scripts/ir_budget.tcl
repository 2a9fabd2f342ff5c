set work build/own_power
set_thread_count 4

# SETUP
# power_figures.tcl reads the libraries, database, constraints and parasitics and sets the clocks, so the grid
# carries the cell currents of power_figures' full-load figure. With no runs its own activity loop does nothing.
set ::env(POWER_RUNS) ""
source scripts/power_figures.tcl
set block [ord::get_db_block]

# ACTIVITY
# Cell currents come from the full-load window that scripts/power_figures recorded.
read_saif -scope dut $::env(IR_ACTIVITY)/workload.saif

# The pads draw their own current from the pad ring, not through the core grid. The solver adds a power set by
# set_pdnsim_inst_power to the power that STA gives a cell instead of replacing it, so the pads' pins are also made
# idle, which leaves only their leakage.
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match "PAD*" [[$inst getMaster] getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    lappend pad_cells [$inst getName]
  }
}
set_power_activity -pins [get_pins -of_objects [get_cells $pad_cells]] -density 0 -duty 0.5
report_power -digits 4

# MACROS AND RING PADS
set dbu [$block getDbUnitsPerMicron]
set file [open $work/macros.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match RM_IHPSG13* $master]} {
    puts $file [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
                  [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  } elseif {$master in {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
    puts "IR ring pad [$inst getName] $master"
  }
}
close $file

# SOURCES ON THE SUPPLY PADS
# The links from the core ring reach the pad row at every pad, and the supply bus inside the pad cells, which the
# database does not hold, carries the current from a supply pad to them. Each supply pad therefore feeds the nearest
# link on either side of it, and a source is placed on that link where it crosses the pad row.
set top2 [[[ord::get_db] getTech] findLayer TopMetal2]
set pads {}
foreach inst [$block getInsts] {
  if {[string match "PAD*" [[$inst getMaster] getType]]} {
    lappend pads $inst
  }
}
foreach {rail pad_master volts} {VDD sg13g2_IOPadVdd 1.2 VSS sg13g2_IOPadVss 0.0} {
  set net [$block findNet $rail]
  set links {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top2} {
        continue
      }
      foreach pad $pads {
        set area [$pad getBBox]
        if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
          lappend links $box
          break
        }
      }
    }
  }

  set sources {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    set pad [$inst getBBox]
    set along_y [expr {[$pad getDX] > [$pad getDY]}]
    set centre [expr {$along_y ? ([$pad yMin] + [$pad yMax]) / 2 : ([$pad xMin] + [$pad xMax]) / 2}]
    set nearest [dict create below {} above {}]
    foreach box $links {
      if {$along_y} {
        if {[$box xMax] <= [$pad xMin] || [$box xMin] >= [$pad xMax]} continue
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        if {[$box yMax] <= [$pad yMin] || [$box yMin] >= [$pad yMax]} continue
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      set side [expr {$position < $centre ? "below" : "above"}]
      set distance [expr {abs($position - $centre)}]
      set best [dict get $nearest $side]
      if {$best eq "" || $distance < [lindex $best 0]} {
        dict set nearest $side [list $distance $box]
      }
    }
    foreach side {below above} {
      set best [dict get $nearest $side]
      if {$best eq ""} continue
      set box [lindex $best 1]
      set x0 [expr {$along_y ? max([$box xMin], [$pad xMin]) : [$box xMin]}]
      set x1 [expr {$along_y ? min([$box xMax], [$pad xMax]) : [$box xMax]}]
      set y0 [expr {$along_y ? [$box yMin] : max([$box yMin], [$pad yMin])}]
      set y1 [expr {$along_y ? [$box yMax] : min([$box yMax], [$pad yMax])}]
      lappend sources [list [$inst getName] [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
                         [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}] [expr {[lindex $best 0] / double($dbu)}]]
    }
  }
  set file [open $work/$rail.vsrc w]
  set boxes [open $work/$rail.sources w]
  foreach source $sources {
    lassign $source name x y size distance
    puts $file [format "%.3f, %.3f, %.3f, %.2f" $x $y $size $volts]
    puts $boxes [format "%s %.3f %.3f %.3f %.3f TopMetal2" $name [expr {$x - $size / 2}] [expr {$y - $size / 2}] \
                   [expr {$x + $size / 2}] [expr {$y + $size / 2}]]
    puts "IR source $rail $name [format {at %.1f %.1f um, %.1f um wide, %.1f um from the pad centre} $x $y $size $distance]"
  }
  close $file
  close $boxes
  puts "IR sources $rail [llength $sources]"
  if {[llength $sources] == 0} {
    utl::error FLW 90 "no source for $rail"
  }

  set_pdnsim_net_voltage -net $rail -voltage $volts
  analyze_power_grid -net $rail -vsrc $work/$rail.vsrc -voltage_file $work/$rail.voltage.csv \
    -error_file $work/$rail.psm_errors.rpt -enable_em -em_outfile $work/$rail.current.csv
}
