set views_dir $::env(VIEWS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set part $::env(READBACK)

set libraries {
  slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  typ_1p20V_25C {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
  fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}

proc read_corner {corner} {
  set library [dict get $::libraries $corner]
  read_liberty $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $library stdcell].lib
  read_liberty $::kit/sg13g2_io/lib/sg13g2_io_[dict get $library io].lib
  foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $::kit/sg13g2_sram/lib/${master}_[dict get $library sram].lib
  }
}

# Every read stops at its first error and prints one line that the shell
# script turns into a FAIL.
if {[catch {switch $part {

  lef {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $views_dir/genet_fmt.lef
    set master [[ord::get_db] findMaster genet_fmt]
    if {$master eq "NULL"} {
      error "no macro genet_fmt"
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set pins 0
    set ports 0
    foreach mterm [$master getMTerms] {
      incr pins
      incr ports [llength [$mterm getMPins]]
    }
    puts [format "LEF %s %.3f %.3f %d %d" [$master getName] [expr {double([$master getWidth]) / $units}] \
      [expr {double([$master getHeight]) / $units}] $pins $ports]
  }

  liberty {
    set corner $::env(CORNER)
    read_liberty $views_dir/genet_fmt_$corner.lib
    set library genet_fmt_$corner
    set cell [get_lib_cells -quiet $library/genet_fmt]
    if {$cell eq ""} {
      error "no cell genet_fmt in library $library"
    }
    set pins 0
    foreach pin [get_lib_pins $library/genet_fmt/*] {
      if {![$pin is_bus]} {
        incr pins
      }
    }
    set roles {}
    set examples {}
    foreach arcs [$cell timing_arc_sets] {
      set role [string map {" " _} [$arcs role]]
      dict incr roles $role
      if {[$arcs from] ne "NULL" && ![dict exists $examples $role]} {
        dict set examples $role "[[$arcs from] bus_name] -> [[$arcs to] bus_name]"
      }
    }
    puts "LIB $library [get_name $cell] [get_property $cell area] $pins"
    dict for {role count} $roles {
      puts "ARCS $role $count [expr {[dict exists $examples $role] ? [dict get $examples $role] : ""}]"
    }
  }

  netlist {
    read_corner slow_1p08V_125C
    read_verilog $views_dir/$::env(NETLIST)
    link_design genet_fmt
    puts "NETLIST $::env(NETLIST) [llength [get_cells *]] [llength [get_nets *]]"
  }

  timing {
    set corner $::env(CORNER)
    set mode $::env(MODE)
    read_corner $corner
    read_verilog $views_dir/genet_fmt.v
    link_design genet_fmt

    # As sign-off times them
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # The SDC is read before the parasitics, because a load set later is not
    # seen by the reduced nets until they are read again.
    read_sdc $views_dir/genet_fmt_$mode.sdc
    read_spef $views_dir/genet_fmt_$corner.spef

    # Drivers without parasitics are expected only on nets that carry no
    # wire: outputs of the tree's dummy loads, which drive nothing, and the
    # nets between a port and its pad cell.
    set text [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      error "cannot read report_parasitic_annotation"
    }
    set missing 0
    foreach line [lrange [split $text \n] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        continue
      }
      set wired 0
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_name $other] ne "pad"} {
          set wired 1
        }
      }
      incr missing $wired
    }
    incr missing $partial
    set drivers 0
    foreach net [get_nets *] {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
          incr drivers
        }
      }
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set period [get_property [get_clocks clk] period]
    puts [format "TIMING %s %s %.4f %.4f %d %d %d %.4f" $mode $corner $setup $hold $drivers $unannotated $missing $period]
    report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded -digits 4 \
      > $::env(READBACK_DIR)/${mode}_$corner.rpt
  }

  default {
    error "READBACK must be lef, liberty, netlist or timing"
  }
}} message]} {
  puts "ERROR $message"
  exit 1
}
