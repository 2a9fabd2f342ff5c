proc pads {port args} {
  set names {}
  foreach bit $args {
    lappend names u_pad_${port}_$bit
  }
  return $names
}

proc range_of {first last} {
  set values {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend values $i
  }
  return $values
}

set west_pads [concat \
  u_pad_ingress_rst_n u_pad_ingress_valid u_pad_ingress_control \
  [pads ingress_data {*}[range_of 0 2]] \
  u_pad_iovdd_west u_pad_iovss_west \
  [pads ingress_data {*}[range_of 3 7]] \
  u_pad_vdd_west u_pad_vss_west \
  [pads ingress_data {*}[range_of 8 14]] \
  u_pad_ingress_clk u_pad_ingress_credit \
  [pads ingress_data {*}[range_of 15 17]]]
set south_pads [concat \
  [pads ingress_data {*}[range_of 18 24]] \
  u_pad_vdd_south u_pad_vss_south \
  [pads ingress_data {*}[range_of 25 31]]]
set east_pads [concat \
  u_pad_egress_valid u_pad_egress_first \
  [pads egress_data {*}[range_of 0 3]] \
  u_pad_iovdd_east u_pad_iovss_east \
  [pads egress_data {*}[range_of 4 8]] \
  u_pad_vdd_east u_pad_vss_east \
  [pads egress_data {*}[range_of 9 15]] \
  u_pad_egress_clk u_pad_egress_credit \
  [pads egress_data {*}[range_of 16 18]]]
set north_pads [concat \
  [pads egress_data {*}[range_of 19 31]] \
  u_pad_vdd_north u_pad_vss_north \
  u_pad_clk u_pad_rst_n \
  u_pad_ring_clk u_pad_ring_rst_n u_pad_ring_out u_pad_ring_in u_pad_ring_irq \
  u_pad_scan_en u_pad_test_mode]
