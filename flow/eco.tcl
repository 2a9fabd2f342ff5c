# The ECO runs twice on each build (see the Makefile): the first pass on the
# routed database, and a finishing pass on the first one's result, which
# takes the hold and capacitance misses that the first pass's own rerouting
# leaves. ECO_INPUT and ECO_NAME name each pass's input and output.
set input_db [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route.odb"}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "5_eco"}]
source flow/common.tcl
source flow/macro_diodes.tcl

set block [ord::get_db_block]
set started [clock seconds]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set delay_cell sg13g2_dlygate4sd3_1
set diode_cell sg13g2_antennanp
set antenna_buffer sg13g2_buf_8
set drc_report $report_dir/${eco_name}_drc.rpt
set congestion_report $report_dir/${eco_name}_congestion.rpt

# MARGINS
set setup_margin 0.05
set hold_margin 0.05
# The scan legs are judged on the routed database, before this stage's own
# slew and capacitance repair. With the chains in clock order a chain's last
# flop can lie far from its scan output, and sizing up its driver took
# 0.146 ns off the hold slack of egress_data[1] (0.106 ns before the stage,
# -0.040 ns after), so the legs keep 0.25 ns.
set scan_margin 0.25
set slew_margin 20
set cap_margin 25
# A driver whose extracted load lies within this share of Liberty's limit is
# sized up as if it were over it. Run final ended with place4187/X at 600.7 fF
# against 600 at the slow corner on the same extraction that the ECO had
# read, with the kit's newer Liberty in the ECO and the platform's in
# sign-off, so a check with no margin passed it.
set cap_limit_share 0.95
# A register on a port path whose clock arrives later than this past its
# clock's mean at either corner gets its own clock branch one level higher.
# The specification's port skew is 0.5 ns, of which 0.1 ns is kept as
# margin and 0.05 ns more for the difference between this stage's
# extraction and sign-off's. The mean and the arrival are those of the
# sign-off helper (midway between early and late, all registers of the
# clock, macros aside).
set port_window 0.35

# SHIFT MODE SESSIONS
# Shift timing is read in a session of its own, one corner at a time. The
# same session extracts the database when its SPEF is missing, because
# extraction here would drop the router's patches from the database that
# this stage writes.
proc scan_timing {db spef corner report {legs ""}} {
  global build_dir
  set ::env(BUILD_DIR) $build_dir
  set ::env(SCAN_DB) $db
  set ::env(SCAN_SPEF) $spef
  set ::env(SCAN_CORNER) $corner
  set ::env(SCAN_REPORT) $report
  unset -nocomplain ::env(SCAN_MARGIN) ::env(SCAN_LEGS)
  if {$legs != ""} {
    set ::env(SCAN_MARGIN) $::scan_margin
    set ::env(SCAN_LEGS) $legs
  }
  exec openroad -exit -no_init -threads [ord::thread_count] flow/scan_timing.tcl \
    -log $build_dir/${::eco_name}_scan_$corner.log > /dev/null
}

proc read_corner_spef {spef} {
  global build_dir
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $build_dir/${::eco_name}_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $scaled
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}

# REPORTS
# Limit violators
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set kind ""
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> word]} {
      set kind $word
    } elseif {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend found $kind $pin
    }
  }
  return $found
}

# Pins whose extracted load exceeds share of Liberty's capacitance limit, as
# kind and pin pairs like limit_violators. Pins of pad cells are left out:
# their loads are the board's.
proc near_capacitance_limit {share} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 200 -verbose -digits 4
  set text [sta::redirect_string_end]
  set found {}
  set pin ""
  set limit ""
  set read 0
  foreach line [split $text \n] {
    if {[regexp {^Pin (\S+) } $line -> pin]} {
      set limit ""
      incr read
    } elseif {[regexp {^max capacitance\s+([-0-9.]+)\s*$} $line -> limit]} {
    } elseif {[regexp {^capacitance\s+([-0-9.]+)\s*$} $line -> value]} {
      if {$pin == "" || $limit == ""} {
        utl::error FLW 77 "unparsed capacitance report line: $line"
      }
      set object [get_pins -quiet $pin]
      if {$object == ""} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $object]]
      if {$value > $share * $limit && ![[$inst getMaster] isPad]} {
        lappend found capacitance $pin
      }
    }
  }
  if {!$read} {
    utl::error FLW 79 "the capacitance report names no pin"
  }
  return $found
}

proc violator_counts {} {
  set counts {slew 0 capacitance 0 fanout 0}
  foreach {kind pin} [limit_violators] {
    dict incr counts $kind
  }
  return $counts
}

# Antenna nets and their violating pins
proc antenna_violations {file} {
  set found [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line]
        && !([dict exists $found $net] && $pin in [dict get $found $net])} {
      dict lappend found $net $pin
    }
  }
  close $handle
  return $found
}

proc drc_count {} {
  global drc_report
  if {![file exists $drc_report]} {
    return 0
  }
  set handle [open $drc_report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# EDITS
proc location_of {inst} {
  set box [$inst getBBox]
  set units [$::block getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}

# Chains delay cells in front of one load pin, placed at its cell, so that
# the other loads of the net keep their timing.
proc delay_pin {pin count} {
  global delay_cell
  set location [location_of [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]]
  for {set n 0} {$n < $count} {incr n} {
    incr ::delay_count
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -location $location \
      -buffer_name eco_delay_ -net_name eco_delay_net_
  }
}

# Cells added through odb leave the resizer's parasitics invalid, and its
# next edit stops (EST-0104). The estimate is made again before that edit.
# Timing after the ECO comes from a new extraction.
proc estimate_after_diodes {} {
  if {[info exists ::diodes_unestimated] && $::diodes_unestimated} {
    estimate_parasitics -placement
    set ::diodes_unestimated 0
  }
}

# A diode beside every gate pin of the net, so that rerouting cannot move the
# violation to another of its pins. A pin that breaks the rule with its diode
# in place was met where the router joined the diode through another branch.
# It gets a buffer in front of it instead, whose input gate area of 0.73 um2
# divides the ratio of the long wire by 3 to 7 for the kit's small cells.
proc protect_net {name pins} {
  global block antenna_buffer
  set net [$block findNet $name]
  if {$net == "NULL"} {
    utl::error FLW 73 "antenna net $name is not in the database"
  }
  set units [$block getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [$iterm getName]
    set type [[$inst getMaster] getType]
    if {![$iterm isInputSignal] || $type ni {CORE BLOCK}} {
      continue
    }
    # An SRAM input already has its diode in front of the pin. One that
    # still breaks the rule gets a buffer at the macro's edge, so that the
    # long wire ends on the buffer's gate.
    if {$type == "BLOCK"} {
      if {$pin in $pins && ![dict exists $::protected $pin]} {
        set load [get_pins -quiet $pin]
        if {$load == ""} {
          utl::error FLW 75 "antenna pin $pin is not in the timer's netlist"
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          utl::error FLW 76 "antenna pin $pin has no shape"
        }
        estimate_after_diodes
        insert_buffer -buffer_cell $antenna_buffer -load_pins $load \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name eco_antenna_ -net_name eco_antenna_net_
        dict set ::protected $pin 1
        incr ::antenna_buffers
        incr ::antenna_changes
      }
      continue
    }
    if {![dict exists $::protected $pin]} {
      incr ::antenna_changes
      add_diode $iterm
      dict set ::protected $pin 1
    } elseif {$pin in $pins} {
      estimate_after_diodes
      insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins $pin] -location [location_of $inst] \
        -buffer_name eco_antenna_ -net_name eco_antenna_net_
      incr ::antenna_buffers
      incr ::antenna_changes
    }
  }
}

proc add_diode {iterm} {
  global block diode_cell
  set inst [$iterm getInst]
  incr ::diode_count
  # The finishing pass skips the names that the first pass gave.
  set name eco_diode_[incr ::diode_name]
  while {[$block findInst $name] != "NULL"} {
    set name eco_diode_[incr ::diode_name]
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_cell] $name]
  set box [$inst getBBox]
  $diode setLocation [$box xMax] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  set ::diodes_unestimated 1
}

# Cells and nets before an edit
proc take_snapshot {} {
  global block cells nets
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Legalizes the new and resized cells with every other cell held, removes the
# wires of each net whose pins changed or moved, and routes those nets again.
proc place_and_route_changes {} {
  global block cells nets fill_cells drc_report congestion_report

  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] == "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] == [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]
        || [dict get $cells $name] != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] != [net_pins $net])} {
      dict set changed [$net getName] $net
    }
  }
  foreach net [dict values $changed] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets routed again: [dict size $changed]"
  global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion

  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  take_snapshot
  return [dict size $changed]
}

# TIMING
# The SDC is read with the tree marked as built, without the forwarded
# clock's stand-in latency. The egress ports are left out as at global
# route, because with both corners in one session the latency of egress_clk
# mixes them. The shift mode sessions judge the scan outputs.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {egress_valid egress_first egress_data[*]}]
set_false_path -from [get_ports egress_credit]

# BEFORE
set input_spef $build_dir/${eco_name}_input.spef
file delete $input_spef
set scan_legs ${eco_name}_scan_legs.rpt
scan_timing $input_db $input_spef fast ${eco_name}_scan_before.rpt $scan_legs
read_corner_spef $input_spef

set slacks_before [corner_slacks]
set limits_before [violator_counts]
check_antennas -report_file $report_dir/${eco_name}_antennas_before.rpt
set antennas_before [antenna_violations $report_dir/${eco_name}_antennas_before.rpt]
puts [join $slacks_before \n]
puts "limit violations: $limits_before"
puts "antenna violations: [dict size $antennas_before]"

set first_cells [dict create]
foreach inst [$block getInsts] {
  dict set first_cells [$inst getName] [[$inst getMaster] getName]
}
set ::delay_count 0
set ::diode_count 0
set ::diode_name 0
set ::antenna_buffers 0
set ::protected [dict create]

remove_fillers
take_snapshot
global_route -start_incremental

# SLEW AND CAPACITANCE
# The resizer estimates its own new nets without wires, and it misses nets
# whose routes detour round the macro spine, since its Steiner estimate of
# them is short. Each driver still over a limit at the extracted figures is
# sized up within its family, or buffered where it has no larger size.
# The two smallest buffers are kept out: on the database of run release five
# of the buf_1 that repair_design added drove their new routes over the
# capacitance limit, which its estimate without wires had not seen.
# Delay cells are kept out too: they have a buffer's function, and with the
# two smallest buffers barred the resizer took sg13g2_dlygate4sd3_1 for its
# fanout buffers. On the scan enable of run final (commit 187937c) three of
# them drove 0.15 to 0.25 pF, with 1.6 ns of slew, and left 31 slew and 5
# capacitance pins over Liberty's limits after the ECO. They are allowed
# again for hold repair, whose delay cells they are.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

set upsized 0
set driver_buffers 0
set driven {}
set near_limit [near_capacitance_limit $cap_limit_share]
puts "drivers within [expr {round((1 - $cap_limit_share) * 100)}]% of the capacitance limit: [expr {[llength $near_limit] / 2}]"
foreach {kind pin} [concat [limit_violators] $near_limit] {
  set object [get_pins -quiet $pin]
  if {$object == ""} {
    continue
  }
  set net [get_nets -of_objects $object]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$kind == "fanout" || $driver == "" || [get_full_name $net] in $driven} {
    continue
  }
  lappend driven [get_full_name $net]
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  set larger ""
  if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size]} {
    foreach candidate {2 4 8 16} {
      if {$candidate > $size && [llength [get_lib_cells -quiet ${family}_$candidate]]} {
        set larger ${family}_$candidate
        break
      }
    }
  }
  if {$larger != ""} {
    replace_cell $inst $larger
    incr upsized
  } elseif {![string match eco_drive_* [get_full_name $inst]]} {
    set location [location_of [sta::sta_to_db_inst $inst]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -location $location \
      -buffer_name eco_drive_ -net_name eco_drive_net_
    incr driver_buffers
  }
}
puts "limit fixes: $upsized sized up, $driver_buffers driver buffers"

# PORT REGISTERS
# The tree stage holds each port register near the mean of its own set on
# global-route estimates. On the extracted database of run final, the egress
# credit register, which sits at its pad in the far corner from the tree,
# arrived 0.536 ns after the mean of all clk registers at the slow corner
# (the specification allows 0.5). A register later than port_window past the
# mean at either corner has its own chain of single-load clock buffers
# followed up to the shared net it hangs from; the head of that chain then
# takes its clock from the net one stage above, which skips one buffer
# stage, and the driver of that net is sized to sg13g2_buf_16 for the added
# wire. A register without a chain of its own, or whose new net would drive
# more than eight loads, is left and reported.
source /opt/signoff/sdc.tcl

proc db_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc db_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The registers reached from each port through at most eight levels of
# logic, forwards from an input and backwards from an output. That holds
# every register that the sign-off check counts in some mode, and a few more.
set skipped_ports {clk ingress_clk ring_clk egress_clk rst_n ingress_rst_n ring_rst_n scan_en test_mode}

proc is_sequential {inst} {
  return [expr {[$inst findITerm CLK] != "NULL" || [$inst findITerm GATE] != "NULL"}]
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] != "NULL" && [$inst findITerm Q] != "NULL"}]
}

set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $skipped_ports || [$bterm getNet] == "NULL"} {
    continue
  }
  set pending [list [$bterm getNet]]
  set seen [dict create]
  for {set level 0} {$level <= 8 && [llength $pending]} {incr level} {
    set next {}
    foreach net $pending {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[$bterm getIoType] == "INPUT" && [$iterm isInputSignal]} {
          if {[is_flop $inst]} {
            dict set port_registers [$inst getName] 1
          } elseif {![is_sequential $inst]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
                lappend next [$out getNet]
              }
            }
          }
        } elseif {[$bterm getIoType] != "INPUT" && [$iterm isOutputSignal]} {
          if {[is_flop $inst]} {
            dict set port_registers [$inst getName] 1
          } elseif {![is_sequential $inst]} {
            foreach in [$inst getITerms] {
              if {[$in isInputSignal] && [$in getNet] != "NULL" && ![[$in getNet] isSpecial]} {
                lappend next [$in getNet]
              }
            }
          }
        }
      }
    }
    set pending $next
  }
}

proc port_lateness {} {
  global port_registers
  set late [dict create]
  foreach clock {clk ingress_clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
      utl::error FLW 78 "no clock arrivals for $clock: the clock is ideal or reaches no register"
    }
    dict for {pin corners} $pins {
      # The database's name: the timer's escapes the brackets of bus bits.
      set inst [[sta::sta_to_db_inst [$pin instance]] getName]
      if {![dict exists $port_registers $inst]} {
        continue
      }
      set worst -1e9
      dict for {corner time} $corners {
        set worst [expr {max($worst, ($time - [dict get $means $corner]) * 1e9)}]
      }
      dict set late $inst $worst
    }
  }
  return $late
}

set port_moves 0
dict for {name lateness} [port_lateness] {
  if {$lateness <= $port_window} {
    continue
  }
  set iterm [[$block findInst $name] findITerm CLK]
  set net [$iterm getNet]
  set head NULL
  set driver [db_driver $net]
  while {$driver != "NULL" && [is_clock_buffer [$driver getInst]] && [db_loads $net] == 1} {
    set head [$driver getInst]
    set net [[$head findITerm A] getNet]
    set driver [db_driver $net]
  }
  set upper NULL
  if {$driver != "NULL" && [is_clock_buffer [$driver getInst]]} {
    set upper [[[$driver getInst] findITerm A] getNet]
  }
  if {$head == "NULL" || $upper == "NULL" || [db_loads $upper] >= 8} {
    puts [format "port register %s: %.3f ns past the mean, left (no chain of its own or no room above)" $name $lateness]
    continue
  }
  set upper_driver [[db_driver $upper] getInst]
  [$head findITerm A] disconnect
  [$head findITerm A] connect $upper
  if {[is_clock_buffer $upper_driver] && [[$upper_driver getMaster] getName] != "sg13g2_buf_16"} {
    replace_cell [get_cells [$upper_driver getName]] sg13g2_buf_16
  }
  puts [format "port register %s: %.3f ns past the mean, chain head %s moved from %s to %s" \
    $name $lateness [$head getName] [$net getName] [$upper getName]]
  incr port_moves
}
puts "port registers: [dict size $port_registers], $port_moves moved"

# SCAN LEGS
# The legs that the shift mode session found short of the margin get the
# delay cells that it counted.
set scan_cells 0
set handle [open $report_dir/$scan_legs]
foreach leg [split [string trim [read $handle]] \n] {
  if {$leg == ""} {
    continue
  }
  delay_pin [lindex $leg 0] [lindex $leg 1]
  incr scan_cells [lindex $leg 1]
}
close $handle

# SETUP AND HOLD
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin $hold_margin

# The resizer leaves some endpoints, the removal check of a reset among them
# (RSZ-0064). Each gets delay cells on its own pin until its fast slack clears
# the margin, provided its setup or recovery slack stays positive.
set endpoint_cells 0
foreach end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
               -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_full_name [$end pin]]
  if {[[$end pin] is_top_level_port]} {
    utl::error FLW 70 "hold at the port $pin is left to the shift mode sessions, not the flow timing"
  }
  set count 0
  while {[get_property [get_pins $pin] slack_min] < $hold_margin} {
    if {$count == 6} {
      utl::error FLW 71 "$pin needs more than six delay cells for hold"
    }
    delay_pin $pin 1
    incr count
    if {[get_property [get_pins $pin] slack_max] < $setup_margin} {
      utl::error FLW 72 "delay cells at $pin break its setup"
    }
  }
  incr endpoint_cells $count
  puts "hold at $pin: $count delay cells"
}

# ANTENNAS
# Every gate pin of a violating net gets a diode beside it, and the net is
# routed again with them.
dict for {net pins} $antennas_before {
  protect_net $net $pins
}

# ROUTING
# A buffer or delay cell in front of an SRAM input, or a new gate on an SRAM
# output, gets its diode before the changes are placed and routed. The names
# must not begin with the stage's number, which no Verilog name may.
macro_diodes eco_macro_diode_
place_and_route_changes

# Rerouted nets can break the antenna rule again. Each round protects the
# nets that check_antennas names. The rounds go on while they have something
# to add (a diode beside a new pin, a buffer in front of a pin that failed
# with its diode), up to six, and the stage stops if any net is left.
set antenna_rounds 0
check_antennas -report_file $report_dir/${eco_name}_antennas.rpt
set antennas [antenna_violations $report_dir/${eco_name}_antennas.rpt]
while {[dict size $antennas] && $antenna_rounds < 6} {
  incr antenna_rounds
  puts "antenna round $antenna_rounds: [dict size $antennas] nets"
  remove_fillers
  take_snapshot
  global_route -start_incremental
  set ::antenna_changes 0
  dict for {net pins} $antennas {
    protect_net $net $pins
  }
  incr ::antenna_changes [tcl::mathop::+ {*}[macro_diodes eco_macro_diode_]]
  if {$::antenna_changes == 0} {
    puts "antenna round $antenna_rounds: nothing left to add"
    global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
    filler_placement $fill_cells
    break
  }
  place_and_route_changes
  check_antennas -report_file $report_dir/${eco_name}_antennas.rpt
  set antennas [antenna_violations $report_dir/${eco_name}_antennas.rpt]
}

global_connect
set drc_markers [drc_count]
set antennas_left [check_antennas]
if {$drc_markers || $antennas_left} {
  write_db $build_dir/${eco_name}_failed.odb
  utl::error FLW 74 "the ECO left $drc_markers routing markers and $antennas_left antenna nets, see $drc_report and $report_dir/${eco_name}_antennas.rpt"
}
report_design_area

# The database is written before extraction, which drops the router's
# patches. It takes its final name once the scan outputs are checked.
set pending_db ${eco_name}_pending.odb
write_db $build_dir/$pending_db

# AFTER
set eco_spef $build_dir/${eco_name}.spef
file delete $eco_spef
foreach corner {fast typ slow} {
  scan_timing $pending_db $eco_spef $corner ${eco_name}_scan_$corner.rpt
}
read_corner_spef $eco_spef
set slacks_after [corner_slacks]
set limits_after [violator_counts]
set handle [open $report_dir/${eco_name}_port_registers.rpt w]
puts $handle "port registers: worst clock arrival past their clock's mean over both corners, ns"
dict for {name lateness} [port_lateness] {
  puts $handle [format "%8.3f %s" $lateness $name]
}
close $handle

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/${eco_name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/${eco_name}_hold.rpt

set handle [open $report_dir/${eco_name}_slack.rpt w]
puts $handle "before the ECO, extracted, egress ports left out"
puts $handle [join $slacks_before \n]
puts $handle "\nafter the ECO, extracted, egress ports left out"
puts $handle [join $slacks_after \n]
close $handle

set added [dict create]
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  if {![dict exists $first_cells [$inst getName]]} {
    dict incr added $master
  } elseif {[dict get $first_cells [$inst getName]] != $master} {
    incr resized
  }
}
set handle [open $report_dir/${eco_name}_cells.rpt w]
puts $handle "cells added, by master"
foreach master [lsort [dict keys $added]] {
  puts $handle [format "  %-24s %5d" $master [dict get $added $master]]
}
puts $handle "cells resized: $resized"
puts $handle "drivers within [expr {round((1 - $cap_limit_share) * 100)}]% of the capacitance limit: [expr {[llength $near_limit] / 2}]"
puts $handle "port registers given a clock branch one stage higher: $port_moves"
puts $handle "drivers sized up over slew or capacitance: $upsized"
puts $handle "drivers buffered over slew or capacitance: $driver_buffers"
puts $handle "delay cells on scan legs: $scan_cells"
puts $handle "delay cells on hold and removal endpoints: $endpoint_cells"
puts $handle "diodes: $::diode_count"
puts $handle "buffers in front of antenna pins: $::antenna_buffers"
close $handle

set scan_misses 0
foreach corner {fast typ slow} {
  set handle [open $report_dir/${eco_name}_scan_$corner.rpt]
  foreach line [lrange [split [read $handle] \n] 2 end] {
    if {[llength $line] == 3 && ([lindex $line 1] < 0 || [lindex $line 2] < 0)} {
      incr scan_misses
    }
  }
  close $handle
}

set handle [open $report_dir/${eco_name}_summary.rpt w]
puts $handle "limit violations before: $limits_before"
puts $handle "limit violations after: $limits_after"
puts $handle "antenna violations before: [dict size $antennas_before]"
puts $handle "antenna rounds after detailed routing: $antenna_rounds"
puts $handle "antenna violations after: $antennas_left"
puts $handle "SRAM pins and gates that SRAMs drive without a diode of their net within $macro_diode_reach um: [macro_diodes_missing]"
puts $handle "detailed routing violations: $drc_markers"
puts $handle "scan output misses in shift mode: $scan_misses"
puts $handle "run time: [expr {[clock seconds] - $started}] s"
close $handle

if {$scan_misses} {
  utl::error FLW 75 "$scan_misses scan output slacks are negative, see $report_dir/${eco_name}_scan_*.rpt"
}
file rename -force $build_dir/$pending_db $build_dir/${eco_name}.odb
