# SETUP
# power_figures.tcl reads the libraries, database, constraints and parasitics and sets the clocks, so both
# scripts measure the same design. With no runs its own activity loop does nothing.
set runs $::env(POWER_RUNS)
set ::env(POWER_RUNS) ""
source scripts/power_figures.tcl
set block [ord::get_db_block]
set work build/power_classes
file mkdir $work

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc is_flop {master} {
  return [regexp {^sg13g2_(s?df|dl[hl])} $master]
}

# CLOCK NETWORK
# Every clock defined on an input port is followed from the p2c pin of its pad through buffers, inverters and
# clock gates (CLK to GCLK). A cell on the way is a clock cell whatever its name. Gates are counted on the way
# down, so a root gate is one with no gate above it.
set pads {}
set queue {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set p2c [[$iterm getInst] findITerm p2c]
      if {$p2c ne "NULL"} {
        lappend pads [[$iterm getInst] getName]
        lappend queue [list [$p2c getNet] 0]
      }
    }
  }
}
if {[llength $pads] == 0} {
  puts "FAIL clock network: no clock pad found"
  exit 1
}
puts "CLASSES clock pads [lsort $pads]"

array set clock_cell {}
array set gate_depth {}
array set leaf {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set driver [[$net getFirstOutput] getInst]
    if {([is_flop $master] || [[$inst getMaster] getType] eq "BLOCK") && [regexp {CLK|GATE} $pin]} {
      set leaf([$driver getName]) 1
      continue
    }
    if {[info exists clock_cell($name)]} continue
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set clock_cell($name) buffer
      set next [output_net $inst]
      if {$next eq ""} {
        set clock_cell($name) load
      } else {
        lappend queue [list $next $depth]
      }
    } elseif {[string match *lgcp* $master] && $pin eq "CLK"} {
      set clock_cell($name) gate
      set gate_depth($name) $depth
      lappend queue [list [output_net $inst] [expr {$depth + 1}]]
    }
  }
}

# The trunk is every clock buffer on the way from a pad up to a root gate.
array set trunk {}
foreach name [array names gate_depth] {
  if {$gate_depth($name) > 0} continue
  set net [[[$block findInst $name] findITerm CLK] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    set driver_name [$driver getName]
    if {[info exists clock_cell($driver_name)] && $clock_cell($driver_name) eq "buffer"} {
      set trunk($driver_name) 1
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
}

# CLASSES
# Clock cells take their class from the traversal and the trunk, with balancing stages (clock_stage_*) apart
# and leaf buffers being those that drive a register or SRAM clock pin. Every other cell is classed by its master,
# except that buffers named hold* count as hold cells. Names are checked against connectivity, every
# disagreement is listed, and connectivity decides it.
set classes {
  "clock trunk buffers" "root clock gates" "inferred clock gates" "balancing stages" "clock tree buffers"
  "clock leaf buffers" "clock dummy loads" "flip-flops sdfrbpq" "other flip-flops" "hold delay cells"
  "other buffers" "tie cells" "combinational" "fill and antenna"
}
set clock_classes [lrange $classes 0 6]
set disagree {}
array set class_of {}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set named_clock [regexp {^(clkbuf_|clkload|clock_)} $name]
  set named_root [string match u_core.u_gate_*.u_cell $name]
  if {[info exists clock_cell($name)]} {
    switch $clock_cell($name) {
      gate {
        set class [expr {$gate_depth($name) == 0 ? "root clock gates" : "inferred clock gates"}]
        if {$named_root != ($class eq "root clock gates")} {
          lappend disagree "$name is a [string range $class 0 end-1]"
        }
      }
      load {
        set class "clock dummy loads"
      }
      default {
        if {[info exists trunk($name)]} {
          set class "clock trunk buffers"
        } elseif {[string match clock_stage_* $name]} {
          set class "balancing stages"
        } elseif {[info exists leaf($name)]} {
          set class "clock leaf buffers"
        } else {
          set class "clock tree buffers"
        }
      }
    }
    if {!$named_clock && !$named_root && [string match *buf* $master]} {
      lappend disagree "$name ($master) is on a clock net"
    }
    regexp {^(clkbuf_|clkload|clock_stage_|clock_|)} $name - prefix
    set detail($name) [list $class [expr {$prefix eq "" ? "other" : "$prefix*"}] $master]
  } else {
    if {$named_clock || $named_root} {
      lappend disagree "$name ($master) is off the clock network"
    }
    if {[string match *lgcp* $master]} {
      lappend disagree "$name ($master) gates no clock"
      set class "combinational"
    } elseif {[string match sg13g2_sdfrbpq_* $master]} {
      set class "flip-flops sdfrbpq"
    } elseif {[is_flop $master]} {
      set class "other flip-flops"
    } elseif {[string match sg13g2_dlygate* $master] || ([string match hold* $name] && [string match sg13g2_buf_* $master])} {
      set class "hold delay cells"
    } elseif {[string match sg13g2_buf_* $master]} {
      set class "other buffers"
    } elseif {[string match sg13g2_tie* $master]} {
      set class "tie cells"
    } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $master]} {
      set class "fill and antenna"
    } elseif {[output_net $inst] ne ""} {
      set class "combinational"
    } else {
      set class ""
    }
  }
  set class_of($name) $class
}
puts "CLASSES [llength $disagree] cells where names and connectivity disagree"
foreach line [lsort $disagree] {
  puts "CLASSES   $line"
}

# PARASITICS
# An extraction in the session stays in the database, and OpenSTA then sees no wire at all. Every driver of a
# standard cell must have parasitics, except the outputs of dummy loads, which drive no net.
set status 0
report_parasitic_annotation -report_unannotated > $work/parasitics.rpt
set stream [open $work/parasitics.rpt]
set found 0
set listed 0
set bare {}
foreach line [split [read $stream] \n] {
  if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
    set found 1
    set listed 1
  } elseif {[string match Found* $line]} {
    set listed 0
  } elseif {$listed && [regexp {^ *(.+)/[^/]+$} $line - name]
            && [info exists class_of($name)] && $class_of($name) ne "clock dummy loads"} {
    lappend bare $name
  }
}
close $stream
if {!$found} {
  puts "FAIL parasitics: no annotation report"
  set status 1
} elseif {[llength $bare]} {
  puts "FAIL parasitics: [llength $bare] standard-cell drivers without wire parasitics (first [lindex $bare 0])"
  set status 1
} else {
  puts "CLASSES every standard-cell driver has parasitics"
}

proc compare_detail {first second} {
  set order [lsearch $::classes [lindex $first 0]]
  set other [lsearch $::classes [lindex $second 0]]
  if {$order != $other} {
    return [expr {$order - $other}]
  }
  return [string compare [lrange $first 1 2] [lrange $second 1 2]]
}

# POWER BY CLASS
# Standard cells are those of LEF class CORE. OpenSTA's design total less its macro and pad groups is the
# standard-cell power of power_figures, and the classes must add up to it.
set pins [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]
set scene [sta::cmd_scene]
foreach run $runs {
  if {[catch {read_saif -scope dut $::env(POWER_ACTIVITY)/$run.saif} message]} {
    puts "FAIL $run: no activity ($message)"
    set status 1
    continue
  }
  report_activity_annotation -report_unannotated > $work/$run.annotation.rpt
  set missing 0
  set listed 0
  set stream [open $work/$run.annotation.rpt]
  foreach line [split [read $stream] \n] {
    if {[string match "Unannotated pins:*" $line]} {
      set listed 1
    } elseif {$listed && [string trim $line] ne ""} {
      incr missing
    }
  }
  close $stream
  if {!$listed || $missing > 0.05 * $pins} {
    puts "FAIL $run: activity missing on $missing of $pins pins and ports"
    set status 1
    continue
  }
  puts "CLASSES $run activity on [expr {$pins - $missing}] of $pins pins and ports"

  report_power -digits 4 > $work/$run.power.rpt
  array unset group_power
  set stream [open $work/$run.power.rpt]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(Total|Macro|Pad) +\S+ +\S+ +\S+ +(\S+)} $line - group watts]} {
      set group_power($group) $watts
    }
  }
  close $stream
  set reference [expr {($group_power(Total) - $group_power(Macro) - $group_power(Pad)) * 1e3}]

  foreach class $classes {
    set sum($class) {0 0 0 0}
    set count($class) 0
  }
  set unclassified {}
  set outside 0
  foreach inst [get_cells *] {
    set name [[sta::sta_to_db_inst $inst] getName]
    if {![info exists class_of($name)]} {
      set outside [expr {$outside + [lindex [sta::instance_power $inst $scene] 3] * 1e3}]
      continue
    }
    set class $class_of($name)
    if {$class eq ""} {
      lappend unclassified $name
      continue
    }
    set power [sta::instance_power $inst $scene]
    set sum($class) [lmap a $sum($class) b $power {expr {$a + $b * 1e3}}]
    incr count($class)
    if {[info exists detail($name)]} {
      set key $detail($name)
      if {![info exists detail_power($key)]} {
        set detail_power($key) 0
        set detail_count($key) 0
      }
      set detail_power($key) [expr {$detail_power($key) + [lindex $power 3] * 1e3}]
      incr detail_count($key)
    }
  }

  puts [format "CLASSES %-8s %-22s %6s %9s %9s %9s %9s %7s" $run class cells internal switching leakage total share]
  set grand {0 0 0 0}
  set cells 0
  foreach class $classes {
    set grand [lmap a $grand b $sum($class) {expr {$a + $b}}]
    incr cells $count($class)
  }
  foreach class $classes {
    puts [format "CLASSES %-8s %-22s %6d %9.4f %9.4f %9.4f %9.4f %6.1f%%" $run $class $count($class) {*}$sum($class) \
      [expr {100 * [lindex $sum($class) 3] / [lindex $grand 3]}]]
  }
  set clock {0 0 0 0}
  set clock_count 0
  foreach class $clock_classes {
    set clock [lmap a $clock b $sum($class) {expr {$a + $b}}]
    incr clock_count $count($class)
  }
  puts [format "CLASSES %-8s %-22s %6d %9.4f %9.4f %9.4f %9.4f %6.1f%%" $run "clock network" $clock_count {*}$clock \
    [expr {100 * [lindex $clock 3] / [lindex $grand 3]}]]
  puts [format "CLASSES %-8s %-22s %6d %9.4f %9.4f %9.4f %9.4f" $run "sum of classes" $cells {*}$grand]

  # Clock cells by class, name prefix and master
  foreach key [lsort -command compare_detail [array names detail_power]] {
    puts [format "CLOCKS  %-8s %-22s %-13s %-15s %6d %9.4f" $run {*}$key $detail_count($key) $detail_power($key)]
  }
  array unset detail_power
  array unset detail_count

  puts [format "CLASSES %-8s macros and pads %.3f mW, their groups in the report %.3f mW" $run $outside \
    [expr {($group_power(Macro) + $group_power(Pad)) * 1e3}]]

  set difference [expr {abs([lindex $grand 3] - $reference) / $reference}]
  set verdict [expr {$difference <= 1e-3 && [llength $unclassified] == 0 && [llength $bare] == 0 ? "PASS" : "FAIL"}]
  puts [format "%s %s: classes %.3f mW, standard cells %.3f mW (%.3f%%), %d cells unclassified%s%s" $verdict $run \
    [lindex $grand 3] $reference [expr {100 * $difference}] [llength $unclassified] \
    [expr {[llength $unclassified] ? " ([join [lrange $unclassified 0 4]])" : ""}] \
    [expr {[llength $bare] ? ", [llength $bare] drivers without parasitics" : ""}]]
  if {$verdict ne "PASS"} {
    set status 1
  }
}
exit $status
