set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set database $::env(POWER_DB)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

# TYPICAL CORNER
set corner typ_1p20V_25C
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$corner.lib
}
puts "POWER corner $corner (I/O cells typ_1p2V_3p3V_25C)"

read_db $database
read_sdc constraints/func.sdc

# PARASITICS AND CLOCKS
# A routed database takes the SPEF given, or is extracted with the kit's nominal rules, and a placed one is
# estimated from placement. Clocks are propagated only where the tree builder has left its clknet_ nets, and stay
# ideal before it. They are set before the estimate, which leaves the nets of ideal clocks without wires, so a
# database without its tree fails the check below on the outputs of its clock gates.
set routed 0
set tree 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
  }
  if {[string match clknet_* [$net getName]]} {
    set tree 1
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$routed} {
  # An extraction stays in the database and never reaches the timer, so it is written out and read back. The
  # via resistances are those of the finish stage.
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  file mkdir build/own_power
  write_spef build/own_power/extracted.spef
  read_spef build/own_power/extracted.spef
  file delete build/own_power/extracted.spef
  set parasitics "extracted (OpenRCX, IHP_rcx_patterns.rules) and read back"
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "POWER parasitics $parasitics, [expr {$tree ? "propagated" : "ideal"}] clocks"

# Every standard-cell output on a net must carry parasitics. Ports and pad cells have none, nor have the tree's
# dummy loads, whose outputs drive no net. A name that is neither port nor pin counts against the check.
set text [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text - unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text - partial]} {
  puts "POWER FAIL parasitics: cannot read report_parasitic_annotation"
  exit 1
}
set bare {}
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [get_ports -quiet $name] ne ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend bare $name
  } elseif {[get_nets -quiet -of_objects $pin] ni {"" NULL}
            && [string match CORE* [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getType]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  puts "POWER FAIL parasitics: [llength $bare] standard-cell drivers without wire parasitics\
    (first [lindex $bare 0]), [expr {$unannotated + $partial}] drivers unannotated or partly annotated in all"
  exit 1
}
puts "POWER annotation parasitics on every standard-cell driver, [expr {$unannotated + $partial}] other drivers\
  without (ports, pad cells, dummy loads)"

# ACTIVITY
set pins [llength [get_pins -hierarchical *]]
foreach run $::env(POWER_RUNS) {
  read_saif -scope dut $::env(POWER_ACTIVITY)/$run.saif
  report_activity_annotation -report_unannotated > build/own_power/$run.annotation.rpt
  set report [open build/own_power/$run.annotation.rpt a]
  puts $report "pins $pins"
  close $report
  report_power -digits 4 > build/own_power/$run.power.rpt
  report_power -digits 4 -instances [get_cells -filter "ref_name =~ RM_IHPSG13*"] > build/own_power/$run.macros.rpt
}
