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
# A routed database is extracted with the kit's nominal rules, a placed one is estimated from placement. Clocks are
# propagated only where the tree builder has left its clknet_ nets, and stay ideal before it.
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
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set parasitics "extracted (OpenRCX, IHP_rcx_patterns.rules)"
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
puts "POWER parasitics $parasitics, [expr {$tree ? "propagated" : "ideal"}] clocks"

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
