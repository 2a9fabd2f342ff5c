set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pnr"}]
set database [expr {[info exists ::env(PINOUT_DB)] ? $::env(PINOUT_DB) : "$build_dir/6_final.odb"}]
set pad_lists [expr {[info exists ::env(PAD_LISTS)] ? $::env(PAD_LISTS) : "flow/floorplan.tcl"}]
set chain_report [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$build_dir/reports/4_cts_scan_chains.txt"}]
set output [expr {[info exists ::env(PINOUT)] ? $::env(PINOUT) : "doc/pinout.rst"}]
set run [expr {[info exists ::env(PINOUT_RUN)] ? $::env(PINOUT_RUN) : ""}]
set modes {func bist shift}
set pad_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

set problems 0
proc problem {text} {
  global problems
  incr problems
  puts "FAIL $text"
}

# Anything that cannot be read ends the run at once, before a table is written.
proc stop {text} {
  puts "FAIL $text"
  puts "PINOUT FAIL, nothing written"
  exit 1
}

# The table names the run that made the database, so it cannot be left out.
if {$run == ""} {
  stop "no RUN given, the run that made $database must be named (PINOUT_RUN, or RUN of make pinout)"
}

# DATABASE
# A DEF needs the same libraries as the flow.
if {![file readable $database]} {
  stop "cannot read $database"
}
if {[file extension $database] == ".def"} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_io/lef/sg13g2_io.lef flow/bondpad_70x70.lef]
  foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    lappend lefs $kit/sg13g2_sram/lef/$master.lef
  }
  foreach lef $lefs {
    if {[catch {read_lef $lef} message]} {
      stop "cannot read $lef: $message"
    }
  }
  if {[catch {read_def $database} message]} {
    stop "cannot read $database: $message"
  }
} elseif {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block == "NULL"} {
  stop "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set die_side [expr {[[$block getDieArea] xMax] / double($dbu)}]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# PADS OF THE DATABASE
# The edge of a pad is the die edge nearest its centre. Positions run the way
# the floorplan lists them: down the west edge, east along the south, up the
# east edge and west along the north.
proc edge_of {inst} {
  global die_side
  lassign [centre $inst] x y
  set edge ""
  set nearest 1e12
  foreach {name distance} [list west $x south $y east [expr {$die_side - $x}] north [expr {$die_side - $y}]] {
    if {$distance < $nearest} {
      set nearest $distance
      set edge $name
    }
  }
  return $edge
}

proc along_edge {inst edge} {
  lassign [centre $inst] x y
  switch $edge {
    west { return [expr {-$y}] }
    south { return $x }
    east { return $y }
    north { return [expr {-$x}] }
  }
}

set edges {west south east north}
foreach edge $edges {
  set placed($edge) {}
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set edge [edge_of $inst]
    lappend placed($edge) [list [$inst getName] [along_edge $inst $edge]]
  }
}
foreach edge $edges {
  set placed($edge) [lmap entry [lsort -real -index 1 $placed($edge)] {lindex $entry 0}]
}

# PADS OF THE FLOORPLAN
# Only the list commands and the two procs that build them are taken from
# the floorplan script. Everything else in it needs a design.
if {![file readable $pad_lists]} {
  stop "cannot read the pad lists in $pad_lists"
}
set source_file [open $pad_lists]
set text [read $source_file]
close $source_file

set reader [interp create]
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set words [string trim $command]
  set command ""
  if {[regexp {^proc\s+(pads|range_of)\s} $words] || [regexp {^set\s+(west|south|east|north)_pads\s} $words]} {
    if {[catch {$reader eval $words} message]} {
      stop "cannot evaluate the pad lists in $pad_lists: $message"
    }
  }
}
foreach edge $edges {
  if {![$reader eval [list info exists ${edge}_pads]]} {
    stop "$pad_lists sets no ${edge}_pads"
  }
  set planned($edge) [$reader eval [list set ${edge}_pads]]
}
interp delete $reader

# FLOORPLAN AGAINST DATABASE
set planned_edge [dict create]
foreach edge $edges {
  foreach name $planned($edge) {
    if {[dict exists $planned_edge $name]} {
      problem "pad $name: listed twice in $pad_lists ([dict get $planned_edge $name] and $edge)"
    }
    dict set planned_edge $name $edge
  }
}
set placed_edge [dict create]
foreach edge $edges {
  foreach name $placed($edge) {
    dict set placed_edge $name $edge
  }
}
dict for {name edge} $planned_edge {
  if {![dict exists $placed_edge $name]} {
    problem "pad $name: in the $edge list of $pad_lists, not in the database"
  } elseif {[dict get $placed_edge $name] != $edge} {
    problem "pad $name: on the [dict get $placed_edge $name] edge of the database, in the $edge list of $pad_lists"
  }
}
dict for {name edge} $placed_edge {
  if {![dict exists $planned_edge $name]} {
    problem "pad $name: on the $edge edge of the database, in no list of $pad_lists"
  }
}

# Order is compared over the pads that both put on the same edge, so that a
# pad on the wrong edge is reported once and not as a shift of its neighbours.
foreach edge $edges {
  set database_order [lmap name $placed($edge) {
    expr {[dict exists $planned_edge $name] && [dict get $planned_edge $name] == $edge ? $name : [continue]}
  }]
  set plan_order [lmap name $planned($edge) {
    expr {[dict exists $placed_edge $name] && [dict get $placed_edge $name] == $edge ? $name : [continue]}
  }]
  for {set i 0} {$i < [llength $database_order]} {incr i} {
    set name [lindex $database_order $i]
    set listed [lsearch -exact $plan_order $name]
    if {$listed != $i} {
      problem [format "pad %s: number %d along the %s edge of the database, number %d in the %s list of %s" \
        $name [expr {$i + 1}] $edge [expr {$listed + 1}] $edge $pad_lists]
    }
  }
}

if {$problems} {
  puts "PINOUT FAIL, $problems differences between the database and $pad_lists, nothing written"
  exit 1
}
set pad_count [dict size $placed_edge]
puts "pads: $pad_count, every one on the edge and at the place that $pad_lists gives"

# PAD CELLS
# The kit's I/O Liberty gives the drive, the pin capacitance and the supply
# pins of each pad pin, and which supply pin a supply pad brings in.
if {![file readable $pad_liberty]} {
  stop "cannot read $pad_liberty"
}
set source_file [open $pad_liberty]
set text [read $source_file]
close $source_file

set liberty [dict create]
set voltages [dict create]
set groups {}
foreach line [split $text \n] {
  if {[regexp {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.]+)\s*\)} $line -> supply volts]} {
    dict set voltages $supply $volts
  } elseif {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$} $line -> group name]} {
    lappend groups [list $group $name]
  } elseif {[regexp {^\s*\}\s*$} $line]} {
    if {![llength $groups]} {
      stop "cannot parse $pad_liberty: unbalanced braces"
    }
    set groups [lrange $groups 0 end-1]
  } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;\s*$} $line -> attribute value]} {
    if {[llength $groups] == 3 && [lindex $groups 1 0] == "cell" && [lindex $groups 2 0] in {pin pg_pin}} {
      dict set liberty [lindex $groups 1 1] [lindex $groups 2 0] [lindex $groups 2 1] $attribute $value
    }
  }
}
if {[llength $groups]} {
  stop "cannot parse $pad_liberty: [llength $groups] groups left open"
}

proc cell_pin {cell kind pin attribute} {
  global liberty pad_liberty
  if {![dict exists $liberty $cell $kind $pin $attribute]} {
    stop "$pad_liberty gives no $attribute for $kind $pin of $cell"
  }
  return [dict get $liberty $cell $kind $pin $attribute]
}

# The supply pin that a supply pad brings in is its pg_pin marked is_pad.
proc supply_pin {cell} {
  global liberty pad_liberty
  if {![dict exists $liberty $cell pg_pin]} {
    stop "$pad_liberty has no supply pins for $cell"
  }
  dict for {pin attributes} [dict get $liberty $cell pg_pin] {
    if {[dict exists $attributes is_pad] && [dict get $attributes is_pad] == "true"} {
      return $pin
    }
  }
  return ""
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    stop "[$inst getName] has no net on its pin $pin"
  }
  return [[$iterm getNet] getName]
}

proc volts {supply_pin} {
  global voltages pad_liberty
  if {![dict exists $voltages $supply_pin]} {
    stop "$pad_liberty maps no voltage to $supply_pin"
  }
  return [dict get $voltages $supply_pin]
}

# CONSTRAINTS
# Each mode's SDC is run in an interpreter of its own whose SDC commands only
# record what they say about ports. A command outside this set stops the
# table, so a new kind of constraint is never dropped unseen.
set port_names {}
set port_direction [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
    dict set port_direction [$bterm getName] [string tolower [$bterm getIoType]]
  }
}

proc parse_options {arguments flags valued} {
  set options [dict create]
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $flags} {
        dict set options $word 1
      } elseif {$word in $valued} {
        incr i
        dict set options $word [lindex $arguments $i]
      } else {
        error "option $word is not understood"
      }
    } else {
      lappend positional $word
    }
  }
  return [list $options $positional]
}

proc ports_in {objects} {
  set ports {}
  foreach object $objects {
    if {[lindex $object 0] == "port"} {
      lappend ports [lindex $object 1]
    }
  }
  return $ports
}

proc record {mode port entry} {
  global constraint
  lappend constraint($mode,$port) $entry
}

proc entries {mode port kind} {
  global constraint
  set found {}
  if {[info exists constraint($mode,$port)]} {
    foreach entry $constraint($mode,$port) {
      if {[lindex $entry 0] == $kind} {
        lappend found $entry
      }
    }
  }
  return $found
}

proc sdc_get_ports {mode args} {
  global port_names
  lassign [parse_options $args {-quiet} {}] options patterns
  set found {}
  foreach pattern [concat {*}$patterns] {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matches [lsearch -all -inline -glob $port_names $glob]
    if {![llength $matches]} {
      error "get_ports $pattern matches no port"
    }
    foreach name $matches {
      lappend found [list port $name]
    }
  }
  return $found
}

proc sdc_all_ports {direction mode args} {
  global port_direction
  set found {}
  dict for {name io} $port_direction {
    if {$io == $direction} {
      lappend found [list port $name]
    }
  }
  return $found
}

proc sdc_get_clocks {mode args} {
  global clocks
  set found {}
  foreach name [concat {*}$args] {
    if {![dict exists $clocks($mode) $name]} {
      error "get_clocks $name: no such clock"
    }
    lappend found [list clock $name]
  }
  return $found
}

proc sdc_all_clocks {mode args} {
  global clocks
  return [lmap name [dict keys $clocks($mode)] {list clock $name}]
}

proc sdc_get_other {kind mode args} {
  return [lmap pattern [concat {*}$args] {list $kind $pattern}]
}

proc sdc_create_clock {mode args} {
  global clocks
  lassign [parse_options $args {-add} {-name -period -waveform}] options objects
  set ports [ports_in [concat {*}$objects]]
  set name [expr {[dict exists $options -name] ? [dict get $options -name] : [lindex $ports 0]}]
  dict set clocks($mode) $name [dict get $options -period]
  foreach port $ports {
    record $mode $port [list clock $name [dict get $options -period]]
  }
}

proc sdc_create_generated_clock {mode args} {
  global clocks
  lassign [parse_options $args {-invert -add -combinational} {-name -source -divide_by -multiply_by -master_clock}] \
    options objects
  set name [dict get $options -name]
  set source [lindex [ports_in [dict get $options -source]] 0]
  set source_clock [lindex [entries $mode $source clock] 0]
  if {$source_clock == ""} {
    error "create_generated_clock $name: its source $source carries no clock"
  }
  set divide [expr {[dict exists $options -divide_by] ? [dict get $options -divide_by] : 1}]
  dict set clocks($mode) $name [expr {[lindex $source_clock 2] * $divide}]
  foreach port [ports_in [concat {*}$objects]] {
    record $mode $port [list generated $name [lindex $source_clock 1] $divide]
  }
}

# A clock is given by name or by get_clocks.
proc clock_named {object} {
  if {[llength $object] == 1 && [lindex $object 0 0] == "clock"} {
    return [lindex $object 0 1]
  }
  return $object
}

proc sdc_port_delay {kind mode args} {
  lassign [parse_options $args {-max -min -add_delay -rise -fall -clock_fall} {-clock}] options positional
  lassign $positional value objects
  set sides [expr {[dict exists $options -max] ? "max" : [dict exists $options -min] ? "min" : "max min"}]
  foreach port [ports_in $objects] {
    foreach side $sides {
      record $mode $port [list $kind [clock_named [dict get $options -clock]] $side $value]
    }
  }
}

proc sdc_set_case_analysis {mode value objects} {
  foreach port [ports_in $objects] {
    record $mode $port [list case $value]
  }
}

proc sdc_set_max_delay {mode args} {
  lassign [parse_options $args {-ignore_clock_latency -rise -fall} {-from -to -through}] options positional
  foreach side {-from -to} {
    if {[dict exists $options $side]} {
      foreach port [ports_in [dict get $options $side]] {
        record $mode $port [list max_delay [lindex $positional 0]]
      }
    }
  }
}

proc sdc_set_false_path {mode args} {
  lassign [parse_options $args {-setup -hold -rise -fall} {-from -to -through}] options positional
  set checks [expr {[dict exists $options -setup] ? "setup" : [dict exists $options -hold] ? "hold" : "all"}]
  foreach side {-from -to} {
    if {[dict exists $options $side]} {
      foreach port [ports_in [dict get $options $side]] {
        record $mode $port [list false_path $checks]
      }
    }
  }
}

proc sdc_set_load {mode args} {
  lassign [parse_options $args {-min -max -pin_load -wire_load -subtract_pin_load} {}] options positional
  lassign $positional value objects
  foreach port [ports_in $objects] {
    record $mode $port [list load $value]
  }
}

proc sdc_set_driving_cell {mode args} {
  lassign [parse_options $args {-min -max -rise -fall} {-lib_cell -pin -library -from_pin}] options positional
  foreach port [ports_in [lindex $positional 0]] {
    record $mode $port [list driving_cell [dict get $options -lib_cell]]
  }
}

# Uncertainty and derates act on every path alike and stay out of the table.
proc sdc_ignored {mode args} {
}

foreach mode $modes {
  set clocks($mode) [dict create]
  if {![file readable constraints/$mode.sdc]} {
    stop "cannot read constraints/$mode.sdc"
  }
  set sdc [interp create]
  foreach {command target} {
    get_ports sdc_get_ports
    get_clocks sdc_get_clocks
    all_clocks sdc_all_clocks
    create_clock sdc_create_clock
    create_generated_clock sdc_create_generated_clock
    set_case_analysis sdc_set_case_analysis
    set_max_delay sdc_set_max_delay
    set_false_path sdc_set_false_path
    set_load sdc_set_load
    set_driving_cell sdc_set_driving_cell
    set_clock_uncertainty sdc_ignored
    set_timing_derate sdc_ignored
  } {
    $sdc alias $command $target $mode
  }
  $sdc alias all_inputs sdc_all_ports input $mode
  $sdc alias all_outputs sdc_all_ports output $mode
  $sdc alias get_pins sdc_get_other pin $mode
  $sdc alias get_cells sdc_get_other cell $mode
  $sdc alias set_input_delay sdc_port_delay input $mode
  $sdc alias set_output_delay sdc_port_delay output $mode
  if {[catch {$sdc eval [list source constraints/$mode.sdc]} message]} {
    stop "cannot read constraints/$mode.sdc: $message"
  }
  interp delete $sdc
}

proc ns {value} {
  return "[format %g $value] ns"
}

# Budget of a port in one mode
proc budget {mode port} {
  set case [entries $mode $port case]
  if {[llength $case]} {
    return "held at [lindex $case end 1]"
  }
  set parts {}
  foreach entry [entries $mode $port clock] {
    lappend parts "period [ns [lindex $entry 2]]"
  }
  foreach entry [entries $mode $port generated] {
    lappend parts "[lindex $entry 2] forwarded"
  }
  foreach kind {input output} {
    set by_value [dict create]
    foreach entry [entries $mode $port $kind] {
      lassign $entry - clock side value
      dict set by_value $clock $side $value
    }
    set by_budget [dict create]
    dict for {clock sides} $by_value {
      set max [expr {[dict exists $sides max] ? [dict get $sides max] : ""}]
      set min [expr {[dict exists $sides min] ? [dict get $sides min] : ""}]
      dict lappend by_budget [list $max $min] $clock
    }
    dict for {values clock_list} $by_budget {
      lassign $values max min
      set text "$kind [ns $max]"
      if {$min != "" && $min != 0} {
        append text " (min [ns $min])"
      }
      lappend parts "$text from [join $clock_list {, }]"
    }
  }
  foreach entry [entries $mode $port max_delay] {
    lappend parts "asynchronous, at most [ns [lindex $entry 1]]"
  }
  foreach entry [entries $mode $port false_path] {
    if {[lindex $entry 1] == "all"} {
      lappend parts "not timed"
    }
  }
  if {![llength $parts]} {
    return "none"
  }
  return [join $parts ", "]
}

# Modes whose budgets agree on every port share a column.
set columns {}
foreach mode $modes {
  set same ""
  foreach column $columns {
    set first [lindex $column 0]
    set equal 1
    foreach port $port_names {
      if {[budget $mode $port] != [budget $first $port]} {
        set equal 0
        break
      }
    }
    if {$equal} {
      set same $column
      break
    }
  }
  if {$same == ""} {
    lappend columns [list $mode]
  } else {
    set columns [lreplace $columns [lsearch -exact $columns $same] [lsearch -exact $columns $same] [concat $same $mode]]
  }
}

# CONNECTIVITY
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [$inst findITerm SCD] == "NULL"}]
}

# Loads of a net, looking through the buffers and delay cells of repair
proc loads_of {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# The clock port behind a flop's clock pin, through the tree and its gates
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net != "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[[$inst findITerm pad] getNet] getName]
    }
    set next [$inst findITerm CLK]
    if {$next == "NULL"} {
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} {
        break
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  stop "cannot trace the clock of [$flop getName] to a pad"
}

# A flop's domain is named by the functional clock on the port that feeds it.
set functional [lindex $modes 0]
proc clock_name {port} {
  global functional
  set defined [entries $functional $port clock]
  if {![llength $defined]} {
    stop "port $port drives flop clocks but carries no clock in $functional mode"
  }
  return [lindex $defined 0 1]
}

proc reset_domains {pad} {
  set domains {}
  foreach iterm [loads_of [[$pad findITerm p2c] getNet]] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "RESET_B" && [$inst findITerm CLK] != "NULL"} {
      lappend domains [clock_name [clock_port $inst]]
    }
  }
  return [lsort -unique $domains]
}

# SCAN CHAINS
# A chain is followed from its ingress_data pad through the scan inputs of
# its flops to the test-mode mux in front of an egress_data pad.
set chains [dict create]
set scan_in [dict create]
set scan_out [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
  set pad [$block findInst u_pad_ingress_data_$bit]
  if {$pad == "NULL"} {
    stop "no pad u_pad_ingress_data_$bit"
  }
  set net [[$pad findITerm p2c] getNet]
  set flops {}
  set mux ""
  while {1} {
    set next {}
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin == "SCD"} {
        lappend next $inst
      } elseif {$pin == "A1" && [string match *u_scan_mux* [$inst getName]]} {
        set mux $inst
      }
    }
    if {$mux != ""} {
      break
    }
    if {[llength $next] != 1 || [llength $flops] > 10000} {
      stop "the scan path from ingress_data\[$bit\] ends after [llength $flops] flops at [llength $next] scan inputs"
    }
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
    if {$net == "NULL"} {
      stop "scan flop [$flop getName] drives nothing"
    }
  }
  if {![regexp {g_scan_out\\?\[(\d+)\\?\]} [$mux getName] -> chain]} {
    stop "scan mux [$mux getName] has no chain number in its name"
  }
  set out_bit ""
  foreach iterm [loads_of [[$mux findITerm X] getNet]] {
    regexp {^u_pad_egress_data_(\d+)$} [[$iterm getInst] getName] -> out_bit
  }
  if {$out_bit == ""} {
    stop "scan mux [$mux getName] drives no egress_data pad"
  }
  set domains [lsort -unique [lmap flop $flops {clock_name [clock_port $flop]}]]
  if {[llength $domains] != 1} {
    stop "scan chain $chain mixes the clocks $domains"
  }
  dict set chains $chain [list [lindex $domains 0] [llength $flops] [$mux getName] [lmap flop $flops {$flop getName}]]
  dict set scan_in "ingress_data\[$bit\]" $chain
  dict set scan_out "egress_data\[$out_bit\]" $chain
}

# The placement stage reports the chains it stitched. The database must
# still hold them as reported.
if {![file readable $chain_report]} {
  stop "cannot read $chain_report"
}
set source_file [open $chain_report]
set text [read $source_file]
close $source_file
set reported [dict create]
set number ""
foreach line [split $text \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+)$} $line -> number domain length mux]} {
    dict set reported $number [list $domain $length $mux {}]
  } elseif {$number != "" && [regexp {^\s+(\S+)\s*$} $line -> flop]} {
    dict set reported $number [lreplace [dict get $reported $number] 3 3 \
      [concat [lindex [dict get $reported $number] 3] [list $flop]]]
  } elseif {[string trim $line] != ""} {
    stop "cannot read $chain_report at: $line"
  }
}
foreach chain [lsort -integer [lsort -unique [concat [dict keys $chains] [dict keys $reported]]]] {
  if {![dict exists $chains $chain]} {
    problem "scan chain $chain: in $chain_report, not reached from any ingress_data pad"
    continue
  }
  if {![dict exists $reported $chain]} {
    problem "scan chain $chain: in the database, not in $chain_report"
    continue
  }
  lassign [dict get $chains $chain] domain length mux flops
  lassign [dict get $reported $chain] reported_domain reported_length reported_mux reported_flops
  if {$domain != $reported_domain || $length != $reported_length || $mux != $reported_mux} {
    problem "scan chain $chain: $domain, $length flops, $mux in the database; $reported_domain, $reported_length flops, $reported_mux in $chain_report"
  } elseif {$flops != $reported_flops || $reported_length != [llength $reported_flops]} {
    problem "scan chain $chain: its flops differ from $chain_report"
  }
}
if {$problems} {
  puts "PINOUT FAIL, $problems scan chains differ from $chain_report, nothing written"
  exit 1
}
puts "scan chains: [dict size $chains], as in $chain_report"

# TABLE
proc cell {text} {
  return [expr {$text == "" ? "" : "``$text``"}]
}

set rows {}
set core_supplies {}
set number 0
foreach edge $edges {
  set order 0
  foreach name $placed($edge) {
    incr number
    incr order
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set bond [$block findInst IO_BOND_$name]
    if {$bond == "NULL"} {
      stop "pad $name has no bond pad IO_BOND_$name"
    }
    lassign [centre $bond] x y
    set supply [supply_pin $master]
    set domain ""
    set scan ""
    set budgets [lmap column $columns {expr {""}}]
    if {$supply != ""} {
      set port [net_of $bond pad]
      set direction [string map {primary_power power primary_ground ground} [cell_pin $master pg_pin $supply pg_type]]
      set drive ""
      set supply_text "[net_of $inst $supply], [volts $supply] V"
    } else {
      set port [net_of $inst pad]
      if {![dict exists $port_direction $port]} {
        stop "pad $name is on net $port, which is no port"
      }
      set direction [dict get $port_direction $port]
      set pad_power [cell_pin $master pin pad related_power_pin]
      set pad_ground [cell_pin $master pin pad related_ground_pin]
      set supply_text "[net_of $inst $pad_power], [net_of $inst $pad_ground], [volts $pad_power] V"
      set core_pin [expr {[dict exists $liberty $master pin p2c] ? "p2c" : "c2p"}]
      lappend core_supplies "[net_of $inst [cell_pin $master pin $core_pin related_power_pin]] and\
        [net_of $inst [cell_pin $master pin $core_pin related_ground_pin]]"
      if {$direction == "output"} {
        set load [entries $functional $port load]
        set drive "[cell_pin $master pin pad drive_current] mA"
        if {[llength $load]} {
          append drive " into [format %g [lindex $load end 1]] pF"
        }
      } else {
        set drive "[format %.2f [cell_pin $master pin pad capacitance]] pF pin"
      }

      set own_clock [concat [entries $functional $port clock] [entries $functional $port generated]]
      if {[llength $own_clock]} {
        set domain [lindex $own_clock 0 1]
      } elseif {[llength [entries $functional $port case]]} {
        set domain "static"
      } elseif {[llength [entries $functional $port max_delay]]} {
        set domain "reset of [join [reset_domains $inst] {, }]"
      } else {
        set domain [join [lsort -unique [lmap entry [concat [entries $functional $port input] \
          [entries $functional $port output]] {lindex $entry 1}]] ", "]
      }
      set budgets [lmap column $columns {budget [lindex $column 0] $port}]

      foreach {ports way} [list $scan_in in $scan_out out] {
        if {[dict exists $ports $port]} {
          set chain [dict get $ports $port]
          lassign [dict get $chains $chain] chain_domain length
          set scan "chain $chain $way, $chain_domain, $length flops"
        }
      }
    }
    lappend rows [concat [list $number $edge $order [cell $name] [cell $master] [cell $port] \
      [format %.1f $x] [format %.1f $y] $direction $drive $supply_text $domain] $budgets [list $scan]]
  }
}

set header [concat {Pad Edge No. Instance Cell Port {x (um)} {y (um)} Direction Drive Supply Domain} \
  [lmap column $columns {format "Budget, %s" [join $column " and "]}] {{Shift data}}]
if {[llength [lindex $rows 0]] != [llength $header]} {
  stop "table rows and header differ in width"
}

set lines [list \
  ".. Generated by \"make pinout RUN=...\" (scripts/pinout.tcl). Edit the generator, not this file." \
  "" \
  "Genet-FMT pinout" \
  "================" \
  "" \
  "This table is generated by ``make pinout`` from the final database of run $run" \
  "([file tail $database]), the pad lists of the floorplan, the kit's I/O Liberty" \
  "(sg13g2_io_typ_1p2V_3p3V_25C), the SDC of each mode and the tree stage's scan chain report." \
  "The generator fails when a pad differs in edge or order from the floorplan's lists, or when a scan" \
  "chain differs from the report." \
  "" \
  "Pads are numbered counter-clockwise from the north end of the west edge, the order in which the" \
  "floorplan lists them, and No. counts along each edge in the same direction. x and y are the centre" \
  "of the bond pad in um from the lower left die corner. Supply gives the rails of the pad pin, and the" \
  "core side of every signal pad is on [join [lsort -unique $core_supplies] {, }]. Budgets count from the clock pin, and every" \
  "minimum delay is 0 ns unless it is given. Shift data names the scan chain that a pin carries in shift" \
  "mode, with its clock and length." \
  "" \
  ".. list-table:: Pads of genet_fmt ($pad_count)" \
  "   :header-rows: 1" \
  "" \
  ]
foreach row [concat [list $header] $rows] {
  set lead "   * - "
  foreach field $row {
    lappend lines [string trimright "$lead$field"]
    set lead "     - "
  }
}

set temporary $output.new
set file [open $temporary w]
puts $file [join $lines \n]
close $file
file rename -force $temporary $output
puts "PINOUT PASS, $pad_count pads written to $output"
