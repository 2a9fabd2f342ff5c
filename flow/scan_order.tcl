# Scan chains in clock order. Placement stitched each chain by location, so
# links ran between branches whose clocks differ and hold repair hung delay
# cells on them. The chains keep their flops and their port pairs, and each
# one is walked again from its first flop: the next flop comes from those
# within link_window of the latest clock still left, so a link never runs
# into a clock more than link_window later, and among them the choice is
# the nearest with the best estimated hold slack.
#
# The first flop captures from a scan input pad, so sign-off counts it among
# the port registers of its domain, whose slow clock must lie within the
# specification's port skew of the mean of all the domain's registers. It is
# the flop of the chain nearest its scan input among those whose slow clock
# lies within head_window of that mean, or the one nearest the mean if none
# does. A chain that began at its latest clock put the head of chain 10 on
# the latest register of the ungated clk branch, 0.613 ns past the mean at
# sign-off (run recovery). One that began at the latest clock within the
# window put the head of chain 30 across the die from its scan input, and
# the repair buffers of that long leg left its hold 0.017 ns short at
# sign-off (run window_trial). Only the link from the first flop to the
# latest one left may run into a later clock, once in each chain, and the
# route stage's hold repair pads it.
#
# A flop whose output also drives an output pad, directly or through a scan
# output mux, has its scan link behind a buffer of its own beside it, so
# that the link's wire does not load the output path. In run window_trial
# the link from pad_data[28] to pad_data[22] put 195 fF on the register's
# output, and egress_data[28] missed its output setup by 0.052 ns.

set link_window 0.03   ;# ns, fast corner
set link_target 0.10   ;# ns, the hold margin of the route stage
set link_weight 20000  ;# um of wire per ns of missed hold slack
set link_intrinsic 0.12 ;# ns, clock to Q less SCD hold at the fast corner
set head_window 0.12   ;# ns, slow corner, the tree stage's port window

route_estimate

# CHAINS OF THE PLACEMENT
# The placement's report stays as it is, so the stage can run again on the
# placed database. The new order goes to 4_cts_scan_chains.txt.
set chain_file $report_dir/scan_chains.txt
set chains {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+)$} $line -> bit domain count mux]} {
    lappend chains [list $bit $domain $mux]
    set scan_flops_of($bit) {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set flop [$block findInst $name]
    if {$flop == "NULL"} {
      utl::error FLW 40 "scan flop $name of $chain_file is not in the design"
    }
    lappend scan_flops_of($bit) $flop
  } elseif {$line != ""} {
    utl::error FLW 41 "unparsed line in $chain_file: $line"
  }
}
close $stream
foreach chain $chains {
  if {![llength $scan_flops_of([lindex $chain 0])]} {
    utl::error FLW 42 "chain [lindex $chain 0] has no flops"
  }
}
if {[llength $chains] != 32} {
  utl::error FLW 44 "$chain_file holds [llength $chains] chains, not 32"
}

# CLOCK PATHS
# The drivers from the clock pad down to each flop, with the fast arrival at
# each driver's output, give the common point of two flops and so the part
# of each clock path that the derates act on.
proc clock_input {inst} {
  set pin [$inst findITerm CLK]
  if {$pin != "NULL"} {
    return $pin
  }
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

proc clock_path {pin} {
  set path {}
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [$pin getNet]
    if {$net == "NULL"} {
      break
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {![info exists ::scan_output_arrival($name)]} {
      set ::scan_output_arrival($name) [get_property [get_pins [$driver getName]] arrival_min_rise]
    }
    set path [linsert $path 0 $name]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      break
    }
    set pin [clock_input $inst]
    if {$pin == "NULL"} {
      break
    }
  }
  return $path
}

proc centre_of_net {net} {
  lassign [pin_location [driver_of $net]] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc flop_centre {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

foreach chain $chains {
  foreach flop $scan_flops_of([lindex $chain 0]) {
    set name [$flop getName]
    set clock_pin [$flop findITerm CLK]
    set scan_fast($name) [get_property [get_pins [$clock_pin getName]] arrival_min_rise]
    set scan_slow($name) [get_property [get_pins [$clock_pin getName]] arrival_max_rise]
    set scan_path($name) [clock_path $clock_pin]
    set scan_place($name) [flop_centre $flop]
  }
}

# Hold slack of the link from one flop to the next, at the fast corner with
# the derates on the clock paths below their common point
proc link_slack {from to} {
  set common ""
  foreach a $::scan_path($from) b $::scan_path($to) {
    if {$a != $b} {
      break
    }
    set common $a
  }
  set base [expr {$common == "" ? 0.0 : $::scan_output_arrival($common)}]
  set launch [expr {$::scan_fast($from) - $base}]
  set capture [expr {$::scan_fast($to) - $base}]
  return [expr {$::link_intrinsic + 0.95 * $launch - 1.05 * $capture}]
}

proc link_length {from to} {
  lassign $::scan_place($from) x1 y1
  lassign $::scan_place($to) x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc chain_figures {names} {
  set length 0.0
  set short 0
  foreach from [lrange $names 0 end-1] to [lrange $names 1 end] {
    set length [expr {$length + [link_length $from $to]}]
    if {[link_slack $from $to] < $::link_target} {
      incr short
    }
  }
  return [list $length $short]
}

proc is_first_sync_stage {name} {
  return [regexp {u_sync_[^/]*[./]stage\\?\[0\\?\]} $name]
}

# FIRST FLOP
proc first_flop {names mean start} {
  set best ""
  foreach name $names {
    set offset [expr {$::scan_slow($name) - $mean}]
    if {abs($offset) <= $::head_window} {
      lassign $::scan_place($name) x y
      set key [list 0 [expr {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])}]]
    } else {
      set key [list 1 [expr {abs($offset)}]]
    }
    if {$best == "" || [lindex $key 0] < [lindex $best_key 0] || \
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $name
      set best_key $key
    }
  }
  return $best
}

# WALK
proc order_chain {names head} {
  set names [lsearch -all -inline -exact -not $names $head]
  set pending [lsort -command {apply {{a b} {
    set order [expr {$::scan_fast($a) < $::scan_fast($b) ? 1 : ($::scan_fast($a) > $::scan_fast($b) ? -1 : 0)}]
    return [expr {$order ? $order : [string compare $a $b]}]
  }}} $names]
  set order [list $head]
  set current $head
  while {[llength $pending]} {
    set floor [expr {$::scan_fast([lindex $pending 0]) - $::link_window}]
    set best ""
    set index 0
    foreach name $pending {
      if {$::scan_fast($name) < $floor} {
        break
      }
      set missing [expr {max(0.0, $::link_target - [link_slack $current $name])}]
      set cost [expr {[link_length $current $name] + $::link_weight * $missing}]
      if {$best == "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set current [lindex $pending $best]
    lappend order $current
    set pending [lreplace $pending $best $best]
  }

  # A chain must not end on the first stage of a synchronizer.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [is_first_sync_stage [lindex $order $last]]} {
    incr last -1
  }
  if {$last != [llength $order] - 1} {
    set end [lindex $order end]
    set order [lreplace $order end end [lindex $order $last]]
    set order [lreplace $order $last $last $end]
  }
  return $order
}

proc drives_output {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && $pin == "c2p"} {
      return 1
    }
    if {[string match *u_scan_mux.u_cell [$inst getName]] && $pin == "A0"} {
      return 1
    }
  }
  return 0
}

# The buffer is made in the database, since insert_buffer refuses a net
# that the estimator has already seen (EST-0104).
proc link_buffer {output load name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $load disconnect
  [$buffer findITerm A] connect [$output getNet]
  [$buffer findITerm X] connect $net
  $load connect $net
  lassign [pin_location $output] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# RESTITCH
set link_buffers 0
set report [open $report_dir/4_cts_scan_order.rpt w]
puts $report [format "%-6s %-12s %6s %12s %12s %10s %10s" chain domain flops "length was" "length now" "short was" "short now"]
set totals {0.0 0 0.0 0}
set chain_report [open $report_dir/4_cts_scan_chains.txt w]
foreach domain {clk ingress_clk ring_clk} {
  set head_mean($domain) [register_mean $domain]
}
set heads_report [open $report_dir/4_cts_scan_heads.rpt w]
puts $heads_report "First flop of each chain: slow clock arrival past the mean of all its domain's registers (ns, estimated routes)"
puts $heads_report ""
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain bit domain mux_name
  set flops $scan_flops_of($bit)
  set old [lmap flop $flops {$flop getName}]
  set scan_in [[[lindex $flops 0] findITerm SCD] getNet]
  set mux [$block findInst $mux_name]
  if {$scan_in == "NULL" || $mux == "NULL"} {
    utl::error FLW 43 "chain $bit has no scan input net or no scan mux $mux_name"
  }
  set first_name [first_flop $old $head_mean($domain) [centre_of_net $scan_in]]
  set new [order_chain $old $first_name]
  puts $heads_report [format "%-6d %-12s %7.3f %s" $bit $domain [expr {$scan_slow($first_name) - $head_mean($domain)}] $first_name]

  set previous $scan_in
  foreach name $new {
    set flop [$block findInst $name]
    set pin [$flop findITerm SCD]
    $pin disconnect
    $pin connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  set tail [$mux findITerm A1]
  $tail disconnect
  $tail connect $previous

  foreach name [lrange $new 0 end-1] next [lrange $new 1 end] {
    set flop [$block findInst $name]
    if {[drives_output [[$flop findITerm Q] getNet]]} {
      link_buffer [$flop findITerm Q] [[$block findInst $next] findITerm SCD] scan_link_$link_buffers
      incr link_buffers
    }
  }

  lassign [chain_figures $old] old_length old_short
  lassign [chain_figures $new] new_length new_short
  puts $report [format "%-6d %-12s %6d %12.0f %12.0f %10d %10d" $bit $domain [llength $new] \
    $old_length $new_length $old_short $new_short]
  set totals [list [expr {[lindex $totals 0] + $old_length}] [expr {[lindex $totals 1] + $old_short}] \
    [expr {[lindex $totals 2] + $new_length}] [expr {[lindex $totals 3] + $new_short}]]
  puts $chain_report "chain $bit $domain [llength $new] $mux_name"
  foreach name $new {
    puts $chain_report "  $name"
  }
}
close $chain_report
close $heads_report
lassign $totals old_length old_short new_length new_short
set summary [format "scan links: %.0f um with %d estimated short of %.2f ns before, %.0f um with %d after" \
  $old_length $old_short $link_target $new_length $new_short]
puts $report ""
puts $report $summary
puts $report "scan links from flops that drive output pads, each behind a buffer beside its flop: $link_buffers"
close $report
puts $summary
puts "scan order: repair buffers left without loads: [remove_unloaded_buffers] removed"
puts "scan order: $link_buffers scan links from flops that drive output pads behind a buffer"
global_connect
detailed_placement

# Hold slack of every shift link as the timer sees it, for the stage report.
# The first flop of a chain takes its data from a scan input, which is a
# port path, and is counted apart.
proc scan_link_slacks {file} {
  set stream [open $file w]
  set links 0
  set short 0
  set heads {}
  set head 0
  set handle [open $::report_dir/4_cts_scan_chains.txt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain } $line]} {
      set head 1
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set slack [get_property [get_pins $name/SCD] slack_min]
      if {$head} {
        lappend heads $slack
        set head 0
      } else {
        incr links
        if {$slack < $::link_target} {
          incr short
        }
      }
      puts $stream [format "%-60s %7.3f" $name $slack]
    }
  }
  close $handle
  set summary [format "scan links: %d between flops, %d with hold slack under %.2f ns; %d chain heads from the scan inputs, worst %.3f ns" \
    $links $short $::link_target [llength $heads] [tcl::mathfunc::min {*}$heads]]
  puts $stream $summary
  close $stream
  return $summary
}
