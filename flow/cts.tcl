set input_db 3_place.odb
source flow/common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree is judged on global routes. Estimates from placement read the
# leaf nets, which the router takes on the signal layers round the macros,
# up to 2.2 ns early against the extracted run release, so branches balanced
# on them came apart after routing.
proc route_estimate {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# insert_buffer appends a number to the names it is given, so the new
# instance is taken from its result. The net gets a name of its own,
# because where a net and a cell share a name, the SPEF's internal nodes of
# the net read as pins of the cell and its parasitics are lost.
proc add_buffer {cell net pins location name} {
  set inst [insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
    -location $location -buffer_name $name -net_name ${name}_net]
  return [[ord::get_db_block] findInst [get_full_name $inst]]
}

# CLOCK ROOTS
# Each domain starts at the core side of its clock pad. Placement treated
# the pad nets like any long net and buffered them. Those buffers are taken
# out, so that each tree starts at its pad and is built by the tree builder.
set domains {clk ingress_clk ring_clk}
set placement_buffers {}
foreach domain $domains {
  set pad [$block findInst u_pad_$domain]
  if {$pad == "NULL"} {
    utl::error FLW 20 "clock pad u_pad_$domain not found"
  }
  set root_net($domain) [[$pad findITerm p2c] getNet]
  set pending [list $root_net($domain)]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend placement_buffers [$inst getName]
        lappend pending [[output_of $inst] getNet]
      }
    }
  }
}
if {[llength $placement_buffers]} {
  remove_buffers {*}$placement_buffers
}
puts "clock roots: removed [llength $placement_buffers] placement buffers"
foreach domain $domains {
  set root_net($domain) [[[$block findInst u_pad_$domain] findITerm p2c] getNet]
}

# Macros and placement blockages, for finding free spots in the core
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The nearest point to x y that lies in the core, at least margin from
# every macro and halo, searched on a 10 um grid.
proc free_point {x y margin} {
  global keep_outs dbu
  set core [[ord::get_db_block] getCoreArea]
  set step [expr {round(10 * $dbu)}]
  set clearance [expr {round($margin * $dbu)}]
  set best {}
  for {set px [expr {[$core xMin] + $clearance}]} {$px < [$core xMax] - $clearance} {incr px $step} {
    for {set py [expr {[$core yMin] + $clearance}]} {$py < [$core yMax] - $clearance} {incr py $step} {
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {[llength $best] && $distance >= [lindex $best 0]} {
        continue
      }
      set free 1
      foreach box $keep_outs {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 - $clearance && $px < $x1 + $clearance && $py > $y0 - $clearance && $py < $y1 + $clearance} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $distance $px $py]
      }
    }
  }
  return [lrange $best 1 2]
}

# Clock nets from each pad down to the registers and SRAMs
proc clock_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net == "NULL"} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && \
          ([is_buffer $inst] || [string match sg13g2_*lgcp* [[$inst getMaster] getName]])} {
        lappend pending [[output_of $inst] getNet]
      }
    }
  }
  return $found
}

# ROOT GATES
# Each root gate stands at the centre of the registers and SRAMs below it,
# at the top of its branch. The registers that compute its enable sit among
# them, so the gate and those registers are clocked close together.
proc domain_of {net} {
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^u_pad_(.*)$} [$inst getName] -> port]} {
      return $port
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin == "NULL"} {
      set clock_pin [$inst findITerm A]
    }
    if {$clock_pin == "NULL"} {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

set root_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core[./]u_gate_([a-z_]+)[./]u_cell(_copy)?$} [$inst getName] -> name]} {
    set domain [domain_of [[$inst findITerm CLK] getNet]]
    if {$domain ni $domains} {
      utl::error FLW 21 "root gate [$inst getName] is clocked from '$domain'"
    }
    dict lappend root_gates $domain $inst
    set gate_name($inst) $name
  }
}

# GATE COPIES
# A clock gate whose loads form two groups far apart, such as the tables
# gate with registers at both table macros across the spine, reached its far
# group through a detour round the spine: 4.7 to 5.4 ns against a median of
# 3.8 ns in run rebuild, too late to balance. Such a gate gets a copy for the
# far group, placed among its loads. The groups are two means of the load
# positions, and a copy is made where their centres lie more than
# copy_distance apart.
set copy_distance 800.0

proc two_groups {iterms} {
  set points [lmap iterm $iterms {concat [list $iterm] [pin_location $iterm]}]
  set first [lindex $points 0]
  foreach round {1 2} {
    set far -1
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - [lindex $first 1]) + abs([lindex $point 2] - [lindex $first 2])}]
      if {$distance > $far} {
        set far $distance
        set second $point
      }
    }
    if {$round == 1} {
      set first $second
    }
  }
  set centres [list [lrange $first 1 2] [lrange $second 1 2]]
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set groups {{} {}}
    foreach point $points {
      lassign $point iterm x y
      set distances [lmap centre $centres {expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}}]
      set index [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $index [concat [lindex $groups $index] [list $point]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      return {}
    }
    set centres [lmap group $groups {
      list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    }]
  }
  lassign $centres a b
  set separation [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
  return [list $separation {*}[lmap group $groups {lmap point $group {lindex $point 0}}]]
}

proc copy_gate {gate loads name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $net
  }
  lassign [free_point [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] 15.0] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return $copy
}

proc gate_loads {gate} {
  return [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set copies 0
foreach domain $domains {
  foreach gate [dict get $root_gates $domain] {
    set split [two_groups [gate_loads $gate]]
    if {![llength $split] || [lindex $split 0] < $copy_distance} {
      continue
    }
    lassign $split separation near far
    if {[llength $far] > [llength $near]} {
      lassign [list $far $near] near far
    }
    set copy [copy_gate $gate $far [$gate getName]_copy]
    dict lappend root_gates $domain $copy
    set gate_name($copy) $gate_name($gate)_copy
    puts [format "%s: root gate %s copied for %d of its %d loads, groups %.0f um apart" $domain $gate_name($gate) \
      [llength $far] [expr {[llength $near] + [llength $far]}] $separation]
    incr copies
  }
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [info exists gate_name($inst)]} {
    continue
  }
  set split [two_groups [gate_loads $inst]]
  if {![llength $split] || [lindex $split 0] < $copy_distance} {
    continue
  }
  lassign $split separation near far
  if {[llength $far] > [llength $near]} {
    lassign [list $far $near] near far
  }
  copy_gate $inst $far clock_gate_copy_$copies
  puts [format "clock gate %s copied for %d of its %d loads, groups %.0f um apart" [$inst getName] \
    [llength $far] [expr {[llength $near] + [llength $far]}] $separation]
  incr copies
}
puts "gate copies: $copies"

# Clock pins of the registers and SRAMs below a clock net, through buffers
# and the clock gates that synthesis inferred
proc sink_pins {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend found $iterm
      } elseif {[string match sg13g2_*lgcp* [$master getName]] || [is_buffer $inst]} {
        if {$pin in {CLK A}} {
          lappend pending [[output_of $inst] getNet]
        }
      } elseif {$pin == "CLK"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

foreach domain $domains {
  if {![dict exists $root_gates $domain]} {
    utl::error FLW 22 "domain $domain has no root gate"
  }
  foreach gate [dict get $root_gates $domain] {
    set sinks [sink_pins [[$gate findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      utl::error FLW 28 "root gate [$gate getName] drives no register"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [pin_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lassign [free_point [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] 15.0] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "%s: root gate %s at %.1f %.1f um, %d sinks" $domain $gate_name($gate) \
      [microns $x] [microns $y] [llength $sinks]]
  }
}

# CREDIT REGISTER
# ingress_credit is timed from the ingress_clk pin, and its 16 mA pad takes
# about 3.5 ns of the 4.7 ns at the slow corner. Its register stays off the
# tree and is clocked after it by one buffer from the pad.
set credit_register [$block findInst u_core.u_ingress_port.ingress_credit_reg]
if {$credit_register == "NULL"} {
  utl::error FLW 29 "ingress credit register not found"
}
set credit_clock [$credit_register findITerm CLK]
$credit_clock disconnect

# EGRESS PAD REGISTERS
# The egress pad registers and the forwarded clock share one branch, built
# after the tree, so that they are matched by construction. The registers
# leave the tree builder's nets until then.
set pad_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core[./]u_egress_port[./]pad_} [$inst getName]] && [$inst findITerm CLK] != "NULL"} {
    lappend pad_registers $inst
  }
}
if {[llength $pad_registers] != 34} {
  utl::error FLW 30 "found [llength $pad_registers] egress pad registers, expected 34"
}
foreach register $pad_registers {
  [$register findITerm CLK] disconnect
}

# SRAM CLOCK PINS
# The SRAM clock pins leave their gate's net while the tree is built, so
# that the tree builder balances the registers alone. They come back on a
# short branch of their own, taken from the gate output ahead of the
# register tree.
set macro_clock_pins {A_CLK A_BIST_CLK}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && \
      [regexp {^u_core[./]u_(buffer_banks|table_stage)[./]u_(bank_\d|table_[ab])[./]u_macro$} [$inst getName] -> unit name]} {
    lappend macros $inst
    set macro_name($inst) $name
  }
}
if {[llength $macros] != 10} {
  utl::error FLW 23 "found [llength $macros] SRAM macros, expected 10"
}

foreach macro $macros {
  set net [[$macro findITerm A_CLK] getNet]
  set gate [[driver_of $net] getInst]
  if {![info exists gate_name($gate)]} {
    utl::error FLW 24 "[$macro getName] is clocked by [$gate getName], not by a root gate"
  }
  foreach pin $macro_clock_pins {
    if {[[$macro findITerm $pin] getNet] != $net} {
      utl::error FLW 25 "[$macro getName]/$pin is not on the A_CLK net"
    }
    [$macro findITerm $pin] disconnect
  }
  dict lappend gate_macros $gate $macro
}

# TREES
# The tree builder starts at each clock pad, takes the root gates and the
# inferred clock gates as sinks of the trunk and builds a tree below each of
# them. The kit's Liberty limits fanout to 8, clock nets too, so leaves hold
# 8 sinks at most. Gate sinks are clustered as tightly as registers,
# because clusters of the default 1.5 mm left leaf wires with 0.9 ns of
# slew at the slow corner. A buffer every 150 um spent most of each
# 0.12 ns stage in the cell, so the buffers stand 300 um apart.
global_connect
detailed_placement

dict for {domain gates} $root_gates {
  foreach gate $gates {
    set gate_spot($gate) [$gate getLocation]
  }
}

# Given a choice, the tree builder takes its largest buffer for every leaf
# and segment: 1,283 sg13g2_buf_16 in run rebuild, a quarter of the
# standard-cell power at full load. A leaf drives at most 8 clock pins
# within 60 um, which sg13g2_buf_4 does, and segments take sg13g2_buf_8.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_max_diameter 60 \
  -distance_between_buffers 300 \
  -obstruction_aware \
  -repair_clock_nets

# TREE CELLS OFF THE MACROS
# The tree builder moves each root gate to the centre of its registers, which
# for the tables gate lies inside the spine, and leaves some of its buffers
# over macros. Legalization then pushed them up to 390 um away from their
# nets. The gates go back to their legal spots, and every other tree cell
# over a macro or halo moves to the nearest free point.
dict for {domain gates} $root_gates {
  foreach gate $gates {
    $gate setLocation {*}$gate_spot($gate)
  }
}

proc blocked {x y margin} {
  global keep_outs dbu
  set clearance [expr {round($margin * $dbu)}]
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach domain $domains {
  foreach net [clock_nets $root_net($domain)] {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[string match u_pad_* [$inst getName]] || [info exists gate_name($inst)]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[blocked $x $y 2.0]} {
      $inst setLocation {*}[free_point $x $y 5.0]
      incr moved
    }
  }
}
puts "tree cells moved off the macros: $moved"

# CLOCK TRUNKS
# The tree builder reached the root gates below the spine by one wire from
# above it, which global routing took round the spine's east end: 5.1 mm
# with 1.5 ns of slew, so those gates were clocked 1.0 ns after the others
# in run rebuild. Each root gate gets a chain of its own from a buffer beside
# its clock pad instead. The chain follows the shortest path round the
# macro bodies, through the channels between them, with a buffer every
# trunk_step of path where a cell may stand.
set trunk_step 350.0
set grid_step 20.0

set core [$block getCoreArea]
set grid_pitch [expr {round($grid_step * $dbu)}]
set grid_columns [expr {([$core xMax] - [$core xMin]) / $grid_pitch}]
set grid_rows [expr {([$core yMax] - [$core yMin]) / $grid_pitch}]
set macro_bodies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_bodies [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc grid_point {column row} {
  global core grid_pitch
  return [list [expr {[$core xMin] + $column * $grid_pitch + $grid_pitch / 2}] \
    [expr {[$core yMin] + $row * $grid_pitch + $grid_pitch / 2}]]
}

proc in_macro {x y} {
  foreach box $::macro_bodies {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc grid_cell {x y} {
  global core grid_pitch grid_columns grid_rows
  set column [expr {min($grid_columns - 1, max(0, ($x - [$core xMin]) / $grid_pitch))}]
  set row [expr {min($grid_rows - 1, max(0, ($y - [$core yMin]) / $grid_pitch))}]
  return [list $column $row]
}

# Breadth-first search over the grid cells outside the macros
proc grid_path {from to} {
  global grid_columns grid_rows
  set start [grid_cell {*}$from]
  set goal [grid_cell {*}$to]
  array set parent [list $start none]
  set frontier [list $start]
  while {[llength $frontier] && ![info exists parent($goal)]} {
    set next {}
    foreach cell $frontier {
      lassign $cell column row
      foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
        set neighbour [list [expr {$column + $dx}] [expr {$row + $dy}]]
        lassign $neighbour c r
        if {$c < 0 || $r < 0 || $c >= $grid_columns || $r >= $grid_rows || [info exists parent($neighbour)]} {
          continue
        }
        if {$neighbour ne $goal && [in_macro {*}[grid_point $c $r]]} {
          continue
        }
        set parent($neighbour) $cell
        lappend next $neighbour
      }
    }
    set frontier $next
  }
  if {![info exists parent($goal)]} {
    utl::error FLW 31 "no path between the macros from $from to $to"
  }
  set path {}
  for {set cell $goal} {$cell ne "none"} {set cell $parent($cell)} {
    lappend path $cell
  }
  return [lreverse $path]
}

proc make_buffer {cell input name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

proc remove_unloaded_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_buffer $inst]} {
        continue
      }
      set net [[output_of $inst] getNet]
      set loads 0
      if {$net != "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
      }
      if {$loads} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net != "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

set trunk_nets {}
set trunk_buffers 0
foreach domain $domains {
  lassign [pin_location [[$block findInst u_pad_$domain] findITerm p2c]] x y
  lassign [free_point $x $y 5.0] x y
  set source [make_buffer sg13g2_buf_16 $root_net($domain) clock_root_${domain} $x $y]
  dict set trunk_nets [$source getName] 1
  incr trunk_buffers
  set from [list $x $y]
  foreach gate [dict get $root_gates $domain] {
    set clock_pin [$gate findITerm CLK]
    set to [pin_location $clock_pin]
    set path [grid_path $from $to]
    set free {}
    for {set index 0} {$index < [llength $path]} {incr index} {
      lassign [grid_point {*}[lindex $path $index]] px py
      if {![blocked $px $py 5.0]} {
        lappend free $index
      }
    }
    set step [expr {int($trunk_step / $grid_step)}]
    set position 0
    set stops {}
    while {[llength $path] - 1 - $position > $step} {
      set stop -1
      foreach index $free {
        if {$index > $position && $index <= $position + $step} {
          set stop $index
        }
      }
      if {$stop < 0} {
        foreach index $free {
          if {$index > $position + $step} {
            set stop $index
            break
          }
        }
      }
      if {$stop < 0 || $stop >= [llength $path] - 1} {
        break
      }
      lappend stops $stop
      set position $stop
    }
    set net $source
    set count 0
    foreach stop $stops {
      lassign [grid_point {*}[lindex $path $stop]] px py
      set net [make_buffer sg13g2_buf_16 $net clock_root_$gate_name($gate)_$count $px $py]
      dict set trunk_nets [$net getName] 1
      incr count
    }
    $clock_pin disconnect
    $clock_pin connect $net
    incr trunk_buffers $count
    puts [format "%s: trunk to root gate %s, %.0f um of path, %d buffers" $domain $gate_name($gate) \
      [expr {([llength $path] - 1) * $grid_step}] $count]
  }
}
puts "clock trunks: $trunk_buffers buffers, [remove_unloaded_buffers] tree buffers without loads removed"

# ROOT GATE OUTPUTS
# The tree builder puts the first buffer below a root gate at the centre of
# its sinks, and the weak gate cell took 0.87 ns to drive that wire. A
# buffer beside each root gate drives it instead.
dict for {domain gates} $root_gates {
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getName] : [continue]}}]
    lassign [pin_location [$gate findITerm GCLK]] x y
    set head($gate) [add_buffer sg13g2_buf_16 [$net getName] $loads [list [microns $x] [microns $y]] clock_head_$gate_name($gate)]
  }
}

# SRAM BRANCHES
# Each gate that clocks SRAMs drives a trunk buffer from the buffer beside
# it, and the trunk a buffer beside each SRAM's clock pins. The weak gate
# cell itself drives only the buffer beside it.
dict for {gate members} $gate_macros {
  set gate_net [[output_of $head($gate)] getNet]
  set leaf_pins {}
  foreach macro $members {
    foreach pin $macro_clock_pins {
      [$macro findITerm $pin] connect $gate_net
    }
    lassign [pin_location [$macro findITerm A_CLK]] x y
    lassign [free_point $x $y 5.0] x y
    set leaf [add_buffer sg13g2_buf_8 [$gate_net getName] \
      [lmap pin $macro_clock_pins {string cat [$macro getName] / $pin}] \
      [list [microns $x] [microns $y]] clock_sram_$macro_name($macro)]
    lappend leaf_pins [$leaf getName]/A
  }
  lassign [pin_location [$gate findITerm GCLK]] x y
  set trunk_buffer($gate) [add_buffer sg13g2_buf_16 [$gate_net getName] $leaf_pins \
    [list [microns $x] [microns [expr {$y - 10 * $dbu}]]] clock_trunk_$gate_name($gate)]
}

# EGRESS BRANCH
# A tap beside the egress_clk pad takes the forwarded clock's place on the
# tree. It drives the pad through one buffer and each group of eight pad
# registers, in pad order, through another, so that every egress output
# and the forwarded clock leave the same net.
set forward_pin [[$block findInst u_pad_egress_clk] findITerm c2p]
set forward_net [$forward_pin getNet]
set placed {}
foreach register $pad_registers {
  lassign [pin_location [$register findITerm CLK]] x y
  lappend placed [list [$register findITerm CLK] $x $y]
}
lassign [pin_location $forward_pin] x y
lassign [free_point $x $y 5.0] x y
set egress_tap [add_buffer sg13g2_buf_16 [$forward_net getName] [list [$forward_pin getName]] \
  [list [microns $x] [microns $y]] clock_egress_tap]
set tap_net [[output_of $egress_tap] getNet]
add_buffer sg13g2_buf_8 [$tap_net getName] [list [$forward_pin getName]] [list [microns $x] [microns $y]] clock_egress_forward

# Pad order is the angle round the die's centre.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set placed [lsort -real -index 3 [lmap item $placed {
  lassign $item iterm x y
  list $iterm $x $y [expr {atan2($y - $centre_y, $x - $centre_x)}]
}]]
set egress_leaves 0
set egress_leaf_pins {}
for {set first 0} {$first < [llength $placed]} {incr first 8} {
  set group [lrange $placed $first [expr {$first + 7}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach item $group {
    lassign $item iterm x y
    $iterm connect $tap_net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [free_point [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] 5.0] x y
  lappend egress_leaf_pins [[add_buffer sg13g2_buf_8 [$tap_net getName] \
    [lmap item $group {[lindex $item 0] getName}] [list [microns $x] [microns $y]] clock_egress_leaf] getName]/A
  incr egress_leaves
}

# The leaves hang two stages below the tap, so that the forwarded clock
# leaves its pad about 0.1 ns (fast) to 0.25 ns (slow) ahead of the data.
# The output pad rises 0.34 ns slower than it falls into the board load at
# the fast corner, and without the lead a falling bit behind a rising
# forwarded clock missed output hold by 0.014 ns in run close.
lassign [pin_location $forward_pin] x y
lassign [free_point $x $y 5.0] x y
set egress_lag [add_buffer sg13g2_buf_16 [$tap_net getName] $egress_leaf_pins \
  [list [microns $x] [microns $y]] clock_egress_lag]
add_buffer sg13g2_buf_8 [$tap_net getName] [list [$egress_lag getName]/A] \
  [list [microns $x] [microns $y]] clock_egress_lag
puts "egress branch: [llength $pad_registers] pad registers on $egress_leaves leaves and the forwarded clock"

estimate_parasitics -placement
repair_clock_nets

# LONG LEAVES
# Where a domain has few sinks spread over the die, the tree builder's last
# buffers drive sinks up to 1.5 mm away, with 0.5 to 0.9 ns of slew at the
# slow corner. Every clock net whose loads lie farther than clock_reach from
# its driver gets a buffer at the centre of each group of far loads. A group
# holds up to 8 loads within clock_group of its first member.
set clock_reach 150.0
set clock_group 80.0

proc split_clock_net {net} {
  global clock_reach clock_group dbu
  set driver [driver_of $net]
  if {$driver == "NULL"} {
    return 0
  }
  lassign [pin_location $driver] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_location $iterm] x y
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
    if {$distance > $clock_reach} {
      lappend far [list $distance $x $y [$iterm getName]]
    }
  }
  set far [lsort -real -decreasing -index 0 $far]
  set added 0
  while {[llength $far]} {
    lassign [lindex $far 0] distance x0 y0
    set members {}
    set rest {}
    foreach load $far {
      lassign $load distance x y name
      if {[llength $members] < 8 && (abs($x - $x0) + abs($y - $y0)) / double($dbu) <= $clock_group} {
        lappend members $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach load $members {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    lassign [free_point [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] 5.0] x y
    add_buffer sg13g2_buf_8 [$net getName] [lmap load $members {lindex $load 3}] \
      [list [microns $x] [microns $y]] clock_leaf
    incr added
  }

  # The router takes a clock net that reaches a register pin for a leaf and
  # routes it on the signal layers. Where the net now also carries a long
  # wire to a far group, the registers left near the driver move behind a
  # buffer of their own, so that the long wire runs on the clock layers.
  if {$added} {
    set near {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_buffer $inst] && ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend near [$iterm getName]
      }
    }
    if {[llength $near]} {
      lassign [free_point $dx $dy 5.0] x y
      add_buffer sg13g2_buf_8 [$net getName] $near [list [microns $x] [microns $y]] clock_local
      incr added
    }
  }
  return $added
}

# GATE HEADS
# An inferred clock gate is a weak cell. Where the tree builder put the
# first buffer below it far away, a buffer beside the gate drives that wire.
proc add_gate_head {gate} {
  global dbu
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net == "NULL"} {
    return 0
  }
  lassign [pin_location $output] dx dy
  set loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads [$iterm getName]
    lassign [pin_location $iterm] x y
    if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > 50.0} {
      set far 1
    }
  }
  if {!$far || ![llength $loads]} {
    return 0
  }
  lassign [free_point $dx $dy 5.0] x y
  add_buffer sg13g2_buf_8 [$net getName] $loads [list [microns $x] [microns $y]] clock_gate_head
  return 1
}


set gate_heads 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] && \
      ![regexp {^u_core[./]u_gate_[a-z_]+[./]u_cell(_copy)?$} [$inst getName]]} {
    incr gate_heads [add_gate_head $inst]
  }
}
puts "inferred gate heads: $gate_heads"

set leaf_buffers 0
foreach domain $domains {
  foreach net [clock_nets $root_net($domain)] {
    if {[[driver_of $net] getInst] != [$block findInst u_pad_$domain] && ![dict exists $trunk_nets [$net getName]]} {
      incr leaf_buffers [split_clock_net $net]
    }
  }
}
puts "long leaves: $leaf_buffers buffers"

# WIDE NETS
# With buf_8 at its roots the tree builder left nets of up to 16 loads, and
# the trunk buffer beside the clk pad feeds ten chains, over the kit's
# fanout limit of 8. The loads of such a net are sorted along x and split
# into groups of 8 at most, each behind a buffer at its centre.
proc split_wide_net {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_location $iterm] x y
      lappend loads [list $x $y [$iterm getName]]
    }
  }
  if {[llength $loads] <= 8} {
    return 0
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set added 0
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    lassign [free_point $x $y 5.0] x y
    add_buffer sg13g2_buf_8 [$net getName] [lmap load $group {lindex $load 2}] \
      [list [microns $x] [microns $y]] clock_split
    incr added
  }
  return $added
}

set split_buffers 0
foreach domain $domains {
  foreach net [clock_nets $root_net($domain)] {
    incr split_buffers [split_wide_net $net]
  }
}
puts "wide nets: $split_buffers buffers"

global_connect
detailed_placement
set_propagated_clock [all_clocks]
route_estimate

# BRANCHES
# A branch is a set of pins on one net of the tree, below which lie only
# registers: the ungated registers of a domain, the registers right below a
# root gate, or those below a clock gate that synthesis inferred. Balancing
# the branches one by one evens out the tree builder's coarse balance of
# gated against free branches. The SRAM trees and the tree to the root gates
# are no branches.
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] == "CLK" && ![$master isBlock] && \
    ![string match sg13g2_*lgcp* [$master getName]]}]
}

proc is_root_gate {inst} {
  return [regexp {^u_core[./]u_gate_[a-z_]+[./]u_cell(_copy)?$} [$inst getName]]
}

# Kinds of sinks below a pin: register, macro, gate (a root gate),
# clock_gate (an inferred one) or pad.
proc sinks_below {iterm} {
  set found {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend found macro [$iterm getName]
    } elseif {[string match sg13g2_IOPad* [$master getName]]} {
      dict lappend found pad [$iterm getName]
    } elseif {[is_root_gate $inst]} {
      dict lappend found gate [$iterm getName]
    } elseif {$inst == $::egress_tap} {
      dict lappend found egress [$iterm getName]
    } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
      dict lappend found clock_gate [$iterm getName]
    } elseif {[is_register_clock $iterm]} {
      dict lappend found register [$iterm getName]
    } else {
      set output [output_of $inst]
      if {$output == "NULL" || [$output getNet] == "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pending $load
        }
      }
    }
  }
  return $found
}

# The root gate or clock pad above a clock net
proc group_of {net} {
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_root_gate $inst]} {
      return $::gate_name($inst)
    }
    if {[string match u_pad_* [$inst getName]]} {
      return ungated
    }
    set input [$inst findITerm CLK]
    if {$input == "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc add_branch {name group kind net} {
  global branches branch_group branch_kind
  # The tree builder may start a net with a chain of buffers. The branch
  # is taken at the last net of that chain, where the loads divide.
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    set net [[output_of [[lindex $loads 0] getInst]] getNet]
  }
  # A buffer that leads to registers and to other sinks is split again at
  # its output, as below the buffer beside a root gate.
  set pins {}
  set sinks {}
  while {[llength $loads]} {
    set loads [lassign $loads iterm]
    set kinds [sinks_below $iterm]
    if {[dict exists $kinds register] && [dict size $kinds] == 1} {
      lappend pins [$iterm getName]
      lappend sinks {*}[dict get $kinds register]
    } elseif {[dict exists $kinds register] && [is_buffer [$iterm getInst]]} {
      foreach load [[[output_of [$iterm getInst]] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    } elseif {[dict exists $kinds register]} {
      utl::warn FLW 26 "[$iterm getName] leads to registers and to [dict keys $kinds], so its registers are not balanced"
    }
  }
  if {[llength $pins]} {
    dict set branches $name [list [$net getName] $pins $sinks]
    set branch_group($name) $group
    set branch_kind($name) $kind
  }
}

set branches {}
foreach domain $domains {
  add_branch "$domain ungated" "$domain ungated" register [[[$block findInst u_pad_$domain] findITerm p2c] getNet]
  foreach gate [dict get $root_gates $domain] {
    add_branch "$domain $gate_name($gate)" "$domain $gate_name($gate)" register [[$gate findITerm GCLK] getNet]
  }
}
set clock_gates 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] && ![is_root_gate $inst]} {
    set domain [domain_of [[$inst findITerm CLK] getNet]]
    set net [[$inst findITerm GCLK] getNet]
    if {$domain ni $domains || $net == "NULL"} {
      continue
    }
    add_branch "$domain [$inst getName]" "$domain [group_of [[$inst findITerm CLK] getNet]]" register $net
    incr clock_gates
  }
}
puts "branches: [dict size $branches], below $clock_gates inferred clock gates"

# BALANCING
# Every branch of a domain is lengthened by a chain of buffers at its root
# until its mean clock arrival at the slow corner reaches the domain target
# less its lead. The target is the latest of these sums, so no branch needs
# to be made faster. The SRAM branches lead by macro_lead, which covers
# most of the SRAM input hold (1.05 ns slow, 0.41 ns fast on A_DIN) without
# a delay cell on each input. At a lead of 1.0 ns, 268 of the 576 A_DIN pins
# stayed under the route stage's hold margin (4_cts_sram_inputs.rpt). The
# clk target of 3.80 ns is set by a register branch, and the latest SRAM
# branch arrives at 2.69 ns before balancing, so 1.1 ns costs no insertion.
# The worst setup slack into an SRAM input was 3.6 ns.
set macro_lead 1.1
set stage_cell sg13g2_buf_4

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Each SRAM is a branch too, its two clock pins on their leaf net.
foreach macro $macros {
  set pins [lmap pin $macro_clock_pins {string cat [$macro getName] / $pin}]
  set net [[$macro findITerm A_CLK] getNet]
  if {[[$macro findITerm A_BIST_CLK] getNet] != $net} {
    utl::error FLW 27 "the clock pins of [$macro getName] are on different nets"
  }
  dict set branches "clk $macro_name($macro) sram" [list [$net getName] $pins $pins]
  set branch_group(clk\ $macro_name($macro)\ sram) "clk $macro_name($macro)"
  set branch_kind(clk\ $macro_name($macro)\ sram) sram
}

# The egress branch starts at its tap and is balanced on its registers, so
# the forwarded clock keeps the lead of the two stages above the leaves.
set egress_sinks [lmap register $pad_registers {string cat [$register getName] /CLK}]
dict set branches "clk egress" [list [[$egress_tap findITerm A] getNet] [list [$egress_tap getName]/A] $egress_sinks]
set branch_group(clk\ egress) "clk egress"
set branch_kind(clk\ egress) register

dict for {branch data} $branches {
  set lead($branch) [expr {$branch_kind($branch) == "sram" ? $macro_lead : 0.0}]
}

foreach domain $domains {
  set target($domain) 0.0
}
# A branch whose sinks lie on both sides of the macro spine reaches them
# through a detour that no stage can undo. Such a branch, more than
# outlier_margin behind the median of its domain, is left as it is and does
# not set the target, since every other branch would otherwise be delayed
# to it (2.3 ns for three egress gates, and with it every scan and ingress
# input's hold).
set outlier_margin 0.75
dict for {branch data} $branches {
  set branch_mean($branch) [mean_arrival [lindex $data 2]]
  dict lappend means [lindex $branch 0] $branch_mean($branch)
}
foreach domain $domains {
  set sorted [lsort -real [dict get $means $domain]]
  set median($domain) [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set outliers {}
dict for {branch data} $branches {
  set domain [lindex $branch 0]
  set need [expr {$branch_mean($branch) + $lead($branch)}]
  if {$branch_mean($branch) > $median($domain) + $outlier_margin} {
    lappend outliers $branch
    continue
  }
  set target($domain) [expr {max($target($domain), $need)}]
}
foreach branch $outliers {
  dict unset branches $branch
  puts [format "balancing: %s left out at %.3f ns, against a median of %.3f ns" $branch \
    $branch_mean($branch) $median([lindex $branch 0])]
}
dict for {branch data} $branches {
  set branch_target($branch) [expr {$target([lindex $branch 0]) - $lead($branch)}]
}

# The rounds below run on placement estimates, each branch corrected by the
# difference that global routes gave it here, since a full global route for
# every round took two to three minutes.
estimate_parasitics -placement
dict for {branch data} $branches {
  set route_offset($branch) [expr {$branch_mean($branch) - [mean_arrival [lindex $data 2]]}]
}

# A buffer drives 8 pins at most, so a larger set of pins gets a chain for
# each 8 of them. Pins on different nets get chains of their own.
proc add_stages {branch count} {
  global branches stage_cell
  lassign [dict get $branches $branch] net pins sinks
  set by_net {}
  foreach pin $pins {
    dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  set heads {}
  dict for {pin_net members} $by_net {
    lassign [pin_location [driver_of [[ord::get_db_block] findNet $pin_net]]] x y
    for {set first 0} {$first < [llength $members]} {incr first 8} {
      set group [lrange $members $first [expr {$first + 7}]]
      for {set i 0} {$i < $count} {incr i} {
        set name clock_stage_[string map {" " _} $branch]
        set stage [add_buffer $stage_cell $pin_net $group [list [microns $x] [microns $y]] $name]
        set group [list [$stage getName]/A]
      }
      lappend heads {*}$group
    }
  }
  dict set branches $branch [list $net $heads $sinks]
}

# GATE DELAYS
# Every branch below an early root gate needs about the same delay, and in
# run rebuild each of them got its own chain. The part they share goes
# ahead of the gate instead, where one chain serves the whole gate. Its
# stages are counted at gate_stage each, a little over what a buffer of
# the chain takes, so that no branch below overshoots.
set gate_stage 0.15

proc root_gate_of {net} {
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_root_gate $inst]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set gate_need {}
dict for {branch data} $branches {
  set gate [root_gate_of [[ord::get_db_block] findNet [lindex $data 0]]]
  if {$gate eq ""} {
    continue
  }
  set need [expr {$branch_target($branch) - $branch_mean($branch)}]
  if {![dict exists $gate_need $gate] || $need < [dict get $gate_need $gate]} {
    dict set gate_need $gate $need
  }
}
set gate_stages 0
set gate_chain {}
dict for {gate need} $gate_need {
  set count [expr {int($need / $gate_stage)}]
  if {$count < 1} {
    continue
  }
  set pin [$gate findITerm CLK]
  lassign [pin_location $pin] x y
  for {set i 0} {$i < $count} {incr i} {
    add_buffer $stage_cell [[$pin getNet] getName] [list [$pin getName]] [list [microns $x] [microns $y]] \
      clock_stage_$gate_name($gate)
  }
  incr gate_stages $count
  dict set gate_chain $gate_name($gate) $count
  puts [format "balancing: %d stages ahead of root gate %s, whose branches need %.3f ns at least" $count \
    $gate_name($gate) $need]
}
if {$gate_stages} {
  estimate_parasitics -placement
}

# Chains grow in rounds. The first round assumes a slow stage, so that no
# branch overshoots, and each later round uses the stage delay measured on
# its own branch.
dict for {branch data} $branches {
  set stage_delay($branch) 0.25
  set stage_count($branch) 0
  set now($branch) [expr {[mean_arrival [lindex $data 2]] + $route_offset($branch)}]
}
for {set round 0} {$round < 6} {incr round} {
  set added {}
  dict for {branch data} $branches {
    set gap [expr {$branch_target($branch) - $now($branch)}]
    if {$gap > $stage_delay($branch) / 2} {
      set count [expr {max(1, int($gap / $stage_delay($branch)))}]
      add_stages $branch $count
      dict set added $branch $count
    }
  }
  if {![dict size $added]} {
    break
  }
  estimate_parasitics -placement
  dict for {branch count} $added {
    set previous $now($branch)
    set now($branch) [expr {[mean_arrival [lindex [dict get $branches $branch] 2]] + $route_offset($branch)}]
    set stage_delay($branch) [expr {max(0.1, ($now($branch) - $previous) / $count)}]
    incr stage_count($branch) $count
  }
}

# One more round on global routes takes up what the offsets missed.
detailed_placement
route_estimate
set added {}
dict for {branch data} $branches {
  set now($branch) [mean_arrival [lindex $data 2]]
  set gap [expr {$branch_target($branch) - $now($branch)}]
  if {$gap > $stage_delay($branch) / 2} {
    set count [expr {max(1, int($gap / $stage_delay($branch)))}]
    add_stages $branch $count
    incr stage_count($branch) $count
    dict set added $branch $count
  }
}
if {[dict size $added]} {
  detailed_placement
  route_estimate
  dict for {branch count} $added {
    set now($branch) [mean_arrival [lindex [dict get $branches $branch] 2]]
  }
}

set stages $gate_stages
set log [open $report_dir/4_cts_balancing.rpt w]
puts $log [format "%-60s %6s %8s %8s %8s" branch stages before after target]
dict for {branch data} $branches {
  incr stages $stage_count($branch)
  puts $log [format "%-60s %6d %8.3f %8.3f %8.3f" $branch $stage_count($branch) \
    $branch_mean($branch) $now($branch) $branch_target($branch)]
}
dict for {name count} $gate_chain {
  puts $log [format "%-60s %6d" "ahead of root gate $name" $count]
}
close $log
puts "balancing: $stages stages on [dict size $branches] branches"

global_connect

# PORT REGISTERS
# Registers that capture from an input pad or launch towards an output pad,
# scan legs included, must stay within the specification's port skew of
# their domain's mean. The tree builder leaves some of them on slow leaves
# across the die (0.57 ns off in run release). Each one further than
# port_window from its domain's mean is moved: an early one gets buffers
# ahead of its clock pin, a late one takes its clock from the net above its
# leaf through a buffer of its own. The mean is that of every register of
# the domain, as sign-off takes it. Against the port registers' own mean,
# the clk port registers of run rebuild sat 0.54 ns after it.
set port_window 0.12
set skipped_pads {clk ingress_clk ring_clk rst_n ingress_rst_n ring_rst_n scan_en test_mode egress_clk}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] != "NULL" && [$inst findITerm Q] != "NULL" && \
    ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]}]
}

proc is_passing {inst} {
  return [regexp {^sg13g2_(buf|dlygate|mux2)_} [[$inst getMaster] getName]]
}

set port_registers {}
foreach pad [$block getInsts] {
  if {![regexp {^u_pad_(.*)$} [$pad getName] -> port] || $port in $skipped_pads} {
    continue
  }
  set p2c [$pad findITerm p2c]
  set c2p [$pad findITerm c2p]
  if {$p2c != "NULL" && [$p2c getNet] != "NULL"} {
    set pending [list [$p2c getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        } elseif {[is_flop $inst]} {
          dict set port_registers [$inst getName] 1
        } elseif {[is_passing $inst]} {
          lappend pending [[output_of $inst] getNet]
        }
      }
    }
  }
  if {$c2p != "NULL" && [$c2p getNet] != "NULL"} {
    set pending [list [$c2p getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      set driver [driver_of $net]
      if {$driver == "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[is_flop $inst]} {
        dict set port_registers [$inst getName] 1
      } elseif {[is_passing $inst]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "S" && [$iterm getNet] != "NULL"} {
            lappend pending [$iterm getNet]
          }
        }
      }
    }
  }
}

proc port_spread {} {
  global port_registers domains block
  set spread {}
  foreach domain $domains {
    dict set spread $domain {}
  }
  foreach name [dict keys $port_registers] {
    set iterm [[$block findInst $name] findITerm CLK]
    if {[$iterm getNet] == "NULL"} {
      continue
    }
    set domain [domain_of [$iterm getNet]]
    if {$domain in $domains} {
      dict lappend spread $domain [list $iterm [arrival [$iterm getName]]]
    }
  }
  return $spread
}

proc register_mean {domain} {
  global branches branch_kind
  set pins {}
  dict for {branch data} $branches {
    if {[lindex $branch 0] eq $domain && $branch_kind($branch) eq "register"} {
      lappend pins {*}[lindex $data 2]
    }
  }
  return [mean_arrival $pins]
}

set port_moves 0
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  set spread [port_spread]
  foreach domain $domains {
    set domain_mean($domain) [register_mean $domain]
  }
  estimate_parasitics -placement
  dict for {domain members} $spread {
    if {![llength $members]} {
      continue
    }
    set mean $domain_mean($domain)
    foreach item $members {
      lassign $item iterm value
      lassign [pin_location $iterm] x y
      set location [list [microns $x] [microns $y]]
      if {$value < $mean - $port_window} {
        set count [expr {max(1, int(round(($mean - $value) / 0.12)))}]
        for {set i 0} {$i < $count} {incr i} {
          add_buffer $stage_cell [[$iterm getNet] getName] [list [$iterm getName]] $location clock_port
        }
        incr moved
      } elseif {$value > $mean + $port_window} {
        set leaf [[driver_of [$iterm getNet]] getInst]
        if {![is_buffer $leaf]} {
          continue
        }
        set parent [[$leaf findITerm A] getNet]
        set loads [llength [lmap load [$parent getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
        if {$loads >= 8} {
          continue
        }
        $iterm disconnect
        $iterm connect $parent
        estimate_parasitics -placement
        add_buffer sg13g2_buf_8 [$parent getName] [list [$iterm getName]] $location clock_port
        incr moved
      }
    }
  }
  if {!$moved} {
    break
  }
  incr port_moves $moved
  global_connect
  detailed_placement
  route_estimate
}
puts "port registers: [dict size $port_registers], $port_moves moves"

# CLOCK REPORT
# Insertion counts from the clock pad's input, at the slow corner (late) and
# the fast corner (early), so the delay of the board driver is left out.
proc latency_figures {pins port} {
  set port_slow [get_property [get_pins u_pad_$port/pad] arrival_max_rise]
  set port_fast [get_property [get_pins u_pad_$port/pad] arrival_min_rise]
  set slow {}
  set fast {}
  foreach pin $pins {
    set object [get_pins $pin]
    lappend slow [expr {[get_property $object arrival_max_rise] - $port_slow}]
    lappend fast [expr {[get_property $object arrival_min_rise] - $port_fast}]
  }
  set mean [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
  return [list $mean [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]]
}

set report [open $report_dir/4_cts_clock.rpt w]
puts $report "Clock insertion from the clock pad input (ns): mean, min and max at the slow corner, mean at the fast corner"
puts $report ""
puts $report [format "%-28s %6s %7s %7s %7s %7s" branch sinks mean min max fast]
foreach domain $domains {
  set all {}
  set groups {}
  dict for {branch data} $branches {
    if {[lindex $branch 0] == $domain && $branch_kind($branch) == "register"} {
      dict lappend groups $branch_group($branch) {*}[lindex $data 2]
      lappend all {*}[lindex $data 2]
    }
  }
  dict for {group sinks} $groups {
    puts $report [format "%-28s %6d %7.3f %7.3f %7.3f %7.3f" $group [llength $sinks] {*}[latency_figures $sinks $domain]]
  }
  lassign [latency_figures $all $domain] mean low high fast
  puts $report [format "%-28s %6d %7.3f %7.3f %7.3f %7.3f  skew %.3f" "$domain all" [llength $all] \
    $mean $low $high $fast [expr {$high - $low}]]
  puts $report ""
}

puts $report "SRAM clock pins against the registers of their bank (ns, slow and fast corner)"
puts $report ""
puts $report [format "%-10s %8s %8s %8s %8s %8s %8s" macro pin_slow regs_slow lead_slow pin_fast regs_fast lead_fast]
set port_slow [get_property [get_pins u_pad_clk/pad] arrival_max_rise]
set port_fast [get_property [get_pins u_pad_clk/pad] arrival_min_rise]
# Registers that drive a macro's data, mask and address pins, or take its
# read data, through at most three cells
proc macro_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] == "NULL"} {
      continue
    }
    if {[regexp {^A_(DIN|BM|ADDR)} $pin]} {
      set side input
    } elseif {[regexp {^A_DOUT} $pin]} {
      set side output
    } else {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst == $macro || [[$inst getMaster] isBlock]} {
            continue
          }
          set clock [$inst findITerm CLK]
          if {$side == "input" && [$other isOutputSignal]} {
            if {$clock != "NULL"} {
              dict set found [$clock getName] 1
            } else {
              foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] != "NULL"} {
                  lappend next [$input getNet]
                }
              }
            }
          } elseif {$side == "output" && [$other isInputSignal]} {
            if {$clock != "NULL"} {
              dict set found [$clock getName] 1
            } elseif {[output_of $inst] != "NULL" && [[output_of $inst] getNet] != "NULL"} {
              lappend next [[output_of $inst] getNet]
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
  return [dict keys $found]
}

foreach macro $macros {
  set name [$macro getName]
  set pins [macro_registers $macro]
  set pin_slow [expr {[get_property [get_pins $name/A_CLK] arrival_max_rise] - $port_slow}]
  set pin_fast [expr {[get_property [get_pins $name/A_CLK] arrival_min_rise] - $port_fast}]
  lassign [latency_figures $pins clk] regs_slow low high regs_fast
  puts $report [format "%-10s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  (%d registers)" $macro_name($macro) \
    $pin_slow $regs_slow [expr {$regs_slow - $pin_slow}] $pin_fast $regs_fast [expr {$regs_fast - $pin_fast}] [llength $pins]]
}
puts $report ""

set egress_pin [get_pins u_pad_egress_clk/c2p]
puts $report [format "egress_clk pad input: %.3f ns slow, %.3f ns fast" \
  [expr {[get_property $egress_pin arrival_max_rise] - $port_slow}] \
  [expr {[get_property $egress_pin arrival_min_rise] - $port_fast}]]
puts $report "balancing stages: $stages"

puts $report ""
puts $report "Clock nets: largest fanout, worst slew on any clock net and at register clock pins (ns, slow corner)"
puts $report ""
foreach domain $domains {
  set fanout 0
  set slew 0.0
  set register_slew 0.0
  set gate_slew 0.0
  foreach net [clock_nets $root_net($domain)] {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set fanout [expr {max($fanout, [llength $loads])}]
    foreach iterm $loads {
      set pin_slew [get_property [get_pins [$iterm getName]] slew_max]
      set slew [expr {max($slew, $pin_slew)}]
      if {[is_register_clock $iterm]} {
        set register_slew [expr {max($register_slew, $pin_slew)}]
      } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK}} {
        set gate_slew [expr {max($gate_slew, $pin_slew)}]
      }
    }
  }
  puts $report [format "%-12s fanout %d, slew %.3f, at registers %.3f, at clock gates and SRAMs %.3f" \
    $domain $fanout $slew $register_slew $gate_slew]
}

puts $report ""
puts $report "Registers on port paths: clock arrival against the mean of every register of their domain (ns, slow corner)"
puts $report ""
dict for {domain members} [port_spread] {
  if {![llength $members]} {
    continue
  }
  set values [lmap item $members {lindex $item 1}]
  set mean [register_mean $domain]
  set line [format "%-12s %3d registers, mean %.3f, %.3f to %.3f" $domain [llength $values] $mean \
    [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
  puts $report $line
  puts "port registers $line"
}
close $report

report_clock_skew > $report_dir/4_cts_skew.rpt
report_clock_latency >> $report_dir/4_cts_skew.rpt

# CREDIT REGISTER CLOCK
# The buffer is made in the database, since insert_buffer refuses a net
# that the estimator has already seen (EST-0104).
set credit_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_credit]
set credit_net [odb::dbNet_create $block clock_credit_net]
$credit_net setSigType CLOCK
[$credit_buffer findITerm A] connect $root_net(ingress_clk)
[$credit_buffer findITerm X] connect $credit_net
$credit_clock connect $credit_net
lassign [pin_location $credit_clock] x y
$credit_buffer setLocation $x $y
$credit_buffer setPlacementStatus PLACED
global_connect
detailed_placement
estimate_parasitics -placement
set credit_pin [get_pins [$credit_register getName]/CLK]
puts [format "ingress credit register clocked at %.3f ns slow, %.3f ns fast" \
  [get_property $credit_pin arrival_max_rise] [get_property $credit_pin arrival_min_rise]]

# SCAN ORDER
write_db $build_dir/4_cts_tree.odb
source flow/scan_order.tcl

# TIMING
# The SDC is read again with the tree marked as built, which drops the
# forwarded clock's stand-in latency. Timing is only reported here. The
# repairs run at global route, where each one is judged on its own routes:
# on those of the tree stage, hold repair rerouted every cell it added and
# took over half an hour.
set ::clock_tree_built 1
read_sdc $sdc_file
route_estimate
puts [scan_link_slacks $report_dir/4_cts_scan_links.rpt]

# SRAM inputs against the lead of their clock pins
set report [open $report_dir/4_cts_sram_inputs.rpt w]
puts $report "SRAM inputs by pin group: worst hold slack, pins under the route stage's 0.1 ns hold margin, worst setup slack (ns, both corners)"
puts $report ""
set groups {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getMTerm] getName] in $macro_clock_pins} {
      continue
    }
    regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} group
    set pin [get_pins [$iterm getName]]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![dict exists $groups $group]} {
      dict set groups $group [list 1e9 0 1e9 0]
    }
    lassign [dict get $groups $group] worst_hold short worst_setup count
    dict set groups $group [list [expr {min($worst_hold, $hold)}] [expr {$short + ($hold < 0.1)}] \
      [expr {min($worst_setup, $setup)}] [incr count]]
  }
}
puts $report [format "%-12s %6s %9s %7s %9s" group pins hold short setup]
dict for {group figures} [lsort -stride 2 -index 0 $groups] {
  lassign $figures worst_hold short worst_setup count
  puts $report [format "%-12s %6d %9.3f %7d %9.3f" $group $count $worst_hold $short $worst_setup]
}
close $report

# With both corners in one session, the latency of the generated egress_clk
# mixes them, so the egress ports show misses that neither corner has
# alone. The figures of this stage leave them out.
set_false_path -to [get_ports {egress_valid egress_first egress_data[*]}]
set_false_path -from [get_ports egress_credit]

set report [open $report_dir/4_cts_slack.rpt w]
foreach line [corner_slacks] {
  puts $report $line
  puts $line
}
close $report

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/4_cts_hold.rpt
report_design_area

# BUFFERS WITHOUT LOADS
# A port register moved twice leaves its first buffer driving nothing. The
# buffers go here, after the last timing, because the resizer of the route
# stage stopped on the parasitics of nets destroyed in its own session
# (EST-0104 in repair_design).
puts "buffers without loads: [remove_unloaded_buffers] removed"

write_db $build_dir/4_cts.odb
