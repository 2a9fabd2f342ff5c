# ROUTE_FROM=global starts again from the global routing database, for a
# run whose detailed routing stopped.
set resume [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : ""}]
set input_db [expr {$resume == "global" ? "5_global_route.odb" : "4_cts.odb"}]
source flow/common.tcl

set block [ord::get_db_block]
set stop_after [expr {[info exists ::env(ROUTE_STOP)] ? $::env(ROUTE_STOP) : ""}]
if {$stop_after ni {"" global} || $resume ni {"" global}} {
  utl::error FLW 40 "ROUTE_STOP and ROUTE_FROM must be empty or global, not '$stop_after' and '$resume'"
}

# DIODES AT THE SRAMS
# Beside every SRAM input pin and every gate that an SRAM output drives,
# before global routing, so that the router joins each diode to its pin on
# short low metal. Nets that repair splits below get theirs again with the
# antenna repair. The cells are added before the first parasitics estimate:
# added after it, they left the estimate invalid and repair_design stopped
# (EST-0104).
source flow/macro_diodes.tcl
if {$resume == ""} {
  macro_diodes route_diode_
  detailed_placement
  global_connect
}

# The SDC is read with the tree marked as built, without the forwarded
# clock's stand-in latency.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Congestion markers in a global routing report
proc overflow_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all {<item>} [read $handle]]
  close $handle
  return $count
}

proc report_timing_stage {name} {
  global report_dir
  set figures [corner_slacks]
  set handle [open $report_dir/${name}_slack.rpt w]
  puts $handle [join $figures \n]
  close $handle
  puts [join $figures \n]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/${name}_hold.rpt
}

# Half the perimeter of a net's pins, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# DANGLING BUFFERS
# Where the tree stage moved a port register twice, the first buffer that
# it gave the register drives nothing. The detailed router stops on its
# output pin, which no guide reaches (DRT-0222), so such buffers go.
set dangling 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads 0
    if {$net != "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
    }
    if {!$loads} {
      odb::dbInst_destroy $inst
      if {$net != "NULL"} {
        odb::dbNet_destroy $net
      }
      incr dangling
      set found 1
    }
  }
}
puts "buffers that drove nothing: $dangling removed"

if {$resume == ""} {
  # GLOBAL ROUTING
  # The layer adjustments of the common settings apply: Metal2 is crowded by
  # pin access and keeps the least capacity. The route is finished even when
  # it overflows, so that the congestion report can be read.
  set congestion_report $report_dir/5_global_route_congestion.rpt
  file delete $congestion_report
  pin_access
  global_route -congestion_report_file $congestion_report -allow_congestion -verbose

  set overflow [overflow_count $congestion_report]
  if {$overflow} {
    write_db $build_dir/5_global_route_failed.odb
    utl::error FLW 41 "global routing left $overflow congested places, see $congestion_report"
  }

  # REPAIR ON GLOBAL ROUTES
  # Wire parasitics now follow the routes. New and resized cells are legalized
  # and only their nets are routed again.
  estimate_parasitics -global_routing
  report_timing_stage 5_global_route_before_repair

  # With both corners in one session, the latency of the generated egress_clk
  # mixes them, so the egress ports show misses that neither corner has
  # alone. Repair and the figures of this stage leave them out. They are
  # judged one corner at a time.
  set egress_outputs [get_ports {egress_valid egress_first egress_data[*]}]
  set egress_inputs [get_ports egress_credit]
  set_false_path -to $egress_outputs
  set_false_path -from $egress_inputs

  # The resizer reroutes the nets that it changes by itself. Wrapping it in
  # an incremental session of our own made the router's edge usage wrap
  # below zero (GRT-0229), so only the legalization is wrapped.
  # Nets over 0.15 pF came out of extraction 1.3 times their global-route
  # estimate, mostly those that detour round the spine, so slew and
  # capacitance are repaired with margins that cover it.
  repair_design -slew_margin 30 -cap_margin 35
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.15 -repair_tns 100

  # Hold is repaired on placement estimates. On global routes the resizer
  # routed again after every delay cell, and 1,607 endpoints took over an
  # hour. The tree's leaves are short, so placement estimates judge them
  # closely. What is left is repaired on extracted parasitics in the ECO.
  estimate_parasitics -placement
  set buffer_masters [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      dict set buffer_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  repair_timing -hold -hold_margin 0.1

  # Hold repair resizes a buffer into a delay cell where that suits the
  # path, also where the buffer drives a net across the die. In run close
  # nine such delay cells drove bank write data over 0.9 to 1.5 mm and broke
  # the capacitance limit by up to 92 fF. Each gets its buffer back, with
  # the delay cell moved in front of it onto the short input net.
  set restored {}
  dict for {name master} $buffer_masters {
    set inst [$block findInst $name]
    if {$inst == "NULL" || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[output_of $inst] getNet]
    if {$net == "NULL" || [net_span $net] < 200.0} {
      continue
    }
    lappend restored $name [[$inst getMaster] getName]
    replace_cell $name $master
  }

  # The resizer needs its estimates again after the swap (EST-0104).
  estimate_parasitics -placement
  set units [$block getDbUnitsPerMicron]
  foreach {name delay_master} $restored {
    set box [[$block findInst $name] getBBox]
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins $name/A] \
      -location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]] \
      -buffer_name hold_input_ -net_name hold_input_net_
  }
  puts "long-net drivers given their buffers back after hold repair: [expr {[llength $restored] / 2}]"

  # The router has no routes of the new nets, and an incremental session
  # crashed on them in legalization (GRouteDbCbk::instItermsDirty), so the
  # design is legalized and routed again as a whole.
  detailed_placement
  global_route -congestion_report_file $congestion_report -allow_congestion

  set overflow [overflow_count $congestion_report]
  if {$overflow} {
    write_db $build_dir/5_global_route_failed.odb
    utl::error FLW 42 "global routing after repair left $overflow congested places, see $congestion_report"
  }

  # ANTENNAS
  # Diodes go in before detailed routing. Each one moves cells, so their
  # nets are routed again.
  global_route -start_incremental
  macro_diodes route_diode_
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
  check_placement -verbose
  global_connect

  estimate_parasitics -global_routing
  report_timing_stage 5_global_route
  puts "global routing overflow: [overflow_count $congestion_report]"

  write_db $build_dir/5_global_route.odb
  if {$stop_after == "global"} {
    exit
  }
} else {
  set congestion_report $report_dir/5_global_route_congestion.rpt
  global_route -congestion_report_file $congestion_report -allow_congestion
}

if {[overflow_count $congestion_report]} {
  utl::error FLW 43 "global routing overflows after antenna repair, see $congestion_report"
}

# FILL CELLS
# Plain fill only. The kit's decap cells break Metal1 spacing (M1.b) next
# to some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTING
set drc_report $report_dir/5_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# A diode that the routed wires still need costs one more pass. The fill
# cells make room for it and are placed again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
}

# REPORTS
check_antennas -report_file $report_dir/5_route_antennas.rpt
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set handle [open $report_dir/5_route_summary.rpt w]
puts $handle "detailed routing violations: $violations"
puts $handle "antenna violations: [check_antennas]"
puts $handle "SRAM pins and gates that SRAMs drive without a diode of their net within $macro_diode_reach um: [macro_diodes_missing]"
close $handle
puts "detailed routing violations: $violations"
report_design_area

write_db $build_dir/5_route.odb
