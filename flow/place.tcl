set input_db 2_power_grid.odb
source flow/common.tcl

set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# EGRESS PADS
# Each egress pad register, and the scan mux in front of a data pad, stands
# at its pad, so that the functional output leaves on a short wire. The scan
# leg into the mux takes the long way, which its shift budget allows.
# Buffers that global placement put between them go along.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set egress_registers 0
foreach pad [$block getInsts] {
  if {![regexp {^u_pad_egress_(valid|first|data_\d+)$} [$pad getName]]} {
    continue
  }
  lassign [[$pad findITerm c2p] getAvgXY] found x y
  set x [expr {min(max($x, [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max($y, [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
  set net [[$pad findITerm c2p] getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    set inst [driver_inst $net]
    if {$inst == "NULL"} {
      utl::error FLW 16 "[$pad getName] has an undriven net behind it"
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set net [[$inst findITerm A0] getNet]
    } else {
      break
    }
  }
  if {![regexp {u_egress_port[./]pad_} [$inst getName]]} {
    utl::error FLW 17 "[$pad getName] is driven from [$inst getName], not from a pad register"
  }
  incr egress_registers
}
if {$egress_registers != 34} {
  utl::error FLW 18 "placed $egress_registers egress pad registers at their pads, expected 34"
}

# SCAN CHAINS
# Chains are stitched here by odb, from the placed locations. Each clock
# domain gets its own chains, shared out in proportion to its flops so that
# the longest chain, which sets the shift time, is as short as it can be.
# Chain k shifts in on the core side of ingress_data[k] and out through the
# A1 input of the scan mux that drives egress_data[k].
set chain_count 32
set clock_ports {clk ingress_clk ring_clk}

proc pad_net {port} {
  set pad [[ord::get_db_block] findInst u_pad_$port]
  if {$pad == "NULL"} {
    utl::error FLW 10 "pad u_pad_$port not found"
  }
  foreach iterm [$pad getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 11 "pad u_pad_$port drives no net"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Follows a clock pin up through buffers, inverters and clock gates to the
# pad that drives it.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [string range [$inst getName] 6 end]
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin != "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Splits a list of {flop x y} into count groups of equal size by cutting the
# longer side of their bounding box, so each chain stays compact.
proc bisect {items count} {
  if {$count == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set first_count [expr {$count / 2}]
  set cut [expr {round([llength $items] * double($first_count) / $count)}]
  return [concat \
    [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [bisect [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Orders a group in a serpentine of horizontal bands. The band height that
# gives the shortest chain is about sqrt(3 * area / flops).
proc serpentine {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * \
    ([tcl::mathfunc::max {*}$ys] - $y0 + 1)}]
  set band [expr {max(1.0, sqrt(3.0 * $area / [llength $items]))}]
  set keyed {}
  foreach item $items {
    set row [expr {int(([lindex $item 2] - $y0) / $band)}]
    set x [lindex $item 1]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $item 0]]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A chain must not end on the first stage of a synchronizer, where the
# crossing check would see a capture from another clock.
proc is_first_sync_stage {flop} {
  return [regexp {u_sync_[^/]*[./]stage\\?\[0\\?\]} [$flop getName]]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] != "NULL" && [$inst findITerm SCE] != "NULL"} {
    lappend scan_flops $inst
  }
}

foreach port $clock_ports {
  set members($port) {}
}
foreach flop $scan_flops {
  set domain [clock_domain $flop]
  if {![info exists members($domain)]} {
    utl::error FLW 12 "flop [$flop getName] is clocked from '$domain', not from a clock pad"
  }
  lappend members($domain) [concat [list $flop] [centre $flop]]
}

# SHARE OF CHAINS
# Each domain starts with one chain, and each further chain goes to the
# domain whose chains are then longest.
proc chain_length {flops chains} {
  return [expr {($flops + $chains - 1) / $chains}]
}

set counts {}
foreach port $clock_ports {
  dict set counts $port 1
}
for {set chain [llength $clock_ports]} {$chain < $chain_count} {incr chain} {
  set longest ""
  foreach port $clock_ports {
    set length [chain_length [llength $members($port)] [dict get $counts $port]]
    if {$longest == "" || $length > $longest_length} {
      set longest $port
      set longest_length $length
    }
  }
  dict incr counts $longest
}
foreach port $clock_ports {
  puts "scan: $port [llength $members($port)] flops in [dict get $counts $port] chains"
}
set groups {}
foreach port $clock_ports {
  set count [dict get $counts $port]
  if {[llength $members($port)] < $count} {
    utl::error FLW 13 "domain $port has [llength $members($port)] flops for $count chains"
  }
  foreach group [bisect $members($port) $count] {
    lappend groups [list $port [serpentine $group]]
  }
}

# Placement may have buffered the mux outputs.
proc pad_behind {net} {
  for {set depth 0} {$depth < 10 && $net != "NULL"} {incr depth} {
    set next NULL
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
      if {[$load isInputSignal] && [llength [signal_inputs $inst]] == 1} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Scan inputs and the scan muxes, each found by the egress pad it drives
set scan_in {}
for {set bit 0} {$bit < $chain_count} {incr bit} {
  dict set scan_in $bit [pad_net ingress_data_$bit]
}
set scan_out {}
foreach inst [$block getInsts] {
  if {[string match *u_scan_mux* [$inst getName]] && [$inst findITerm A1] != "NULL"} {
    if {[regexp {^u_pad_egress_data_(\d+)$} [pad_behind [[$inst findITerm X] getNet]] -> bit]} {
      dict set scan_out $bit $inst
    }
  }
}
if {[dict size $scan_out] != $chain_count} {
  utl::error FLW 14 "found [dict size $scan_out] scan muxes on the egress pads, need $chain_count"
}

proc net_point {net} {
  return [centre [[driver_of $net] getInst]]
}

# Each group in turn takes the free pair of scan ports nearest to its ends,
# and runs from the end nearer its input. A first synchronizer stage that
# would end the chain swaps places with the last flop that is none.
set free_bits [lsort -integer [dict keys $scan_in]]
set chains {}
foreach group $groups {
  lassign $group domain flops
  set head [centre [lindex $flops 0]]
  set tail [centre [lindex $flops end]]
  set best ""
  foreach bit $free_bits {
    set in_point [net_point [dict get $scan_in $bit]]
    set out_point [centre [dict get $scan_out $bit]]
    set forward [expr {[distance $in_point $head] + [distance $tail $out_point]}]
    set backward [expr {[distance $in_point $tail] + [distance $head $out_point]}]
    set cost [expr {min($forward, $backward)}]
    if {$best == "" || $cost < [lindex $best 1]} {
      set best [list $bit $cost [expr {$backward < $forward}]]
    }
  }
  lassign $best bit cost reverse
  if {$reverse} {
    set flops [lreverse $flops]
  }
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [is_first_sync_stage [lindex $flops $last]]} {
    incr last -1
  }
  if {$last != [llength $flops] - 1} {
    set end [lindex $flops end]
    set flops [lreplace $flops end end [lindex $flops $last]]
    set flops [lreplace $flops $last $last $end]
  }
  set free_bits [lsearch -all -inline -not -exact $free_bits $bit]
  lappend chains [list $bit $domain $flops]
}

proc output_net {flop} {
  set pin [$flop findITerm Q]
  set net [$pin getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [$flop getBlock] "[$flop getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

set scan_enable [pad_net scan_en]
set chain_report [open $report_dir/scan_chains.txt w]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain bit domain flops
  set previous [dict get $scan_in $bit]
  foreach flop $flops {
    foreach {pin net} [list SCE $scan_enable SCD $previous] {
      set iterm [$flop findITerm $pin]
      if {[$iterm getNet] != "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    set previous [output_net $flop]
  }
  set mux [dict get $scan_out $bit]
  set tail_pin [$mux findITerm A1]
  set tie_net [$tail_pin getNet]
  $tail_pin disconnect
  $tail_pin connect $previous
  if {$tie_net != "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts $chain_report "chain $bit $domain [llength $flops] [$mux getName]"
  foreach flop $flops {
    puts $chain_report "  [$flop getName]"
  }
}
close $chain_report
puts "scan: [llength $scan_flops] flops in $chain_count chains"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$pin
}

# The scan enable tree from repair_design is made of small buffers and misses
# its test budget, so setup is repaired once here with ideal clocks.
repair_timing -setup

source flow/tie_share.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers and tie cells need their supply pins joined.
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend floating [$iterm getName]
    }
  }
}
if {[llength $floating]} {
  utl::error FLW 15 "[llength $floating] supply pins are unconnected, first [lindex $floating 0]"
}

# REPORTS
estimate_parasitics -placement

# Setup binds at the slow corner, so the worst slack and TNS over both
# corners are the slow corner's.
report_worst_slack -max -digits 3 > $report_dir/3_place_slack.rpt
report_tns -max -digits 3 >> $report_dir/3_place_slack.rpt
set worst_paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 -sort_by_slack]
sta::redirect_file_begin $report_dir/3_place_paths.rpt
sta::report_path_ends [lrange $worst_paths 0 19]
sta::redirect_file_end

set area_report [open $report_dir/3_place_area.rpt w]
puts $area_report [format "design area %.0f um2, utilization %.1f%%" \
  [expr {[rsz::design_area] * 1e12}] [expr {[rsz::utilization] * 100}]]
close $area_report
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

write_db $build_dir/3_place.odb

# SETUP CHECKS
# The database is written first, so that a failing run can still be viewed.
# An unconstrained endpoint, an unclocked register or a loop stops the flow.
set setup_report $report_dir/3_place_check_setup.rpt
# The egress_clk port carries the forwarded clock itself, so it is listed as an
# endpoint without a check and is the only line let through.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set setup_lines {}
set report_file [open $setup_report]
foreach line [split [read $report_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line eq "egress_clk" || $line eq "Warning: There is 1 unconstrained endpoint."} continue
  lappend setup_lines $line
}
close $report_file
if {[llength $setup_lines] > 0} {
  utl::error FLW 16 "timing setup is incomplete, see $setup_report"
}
