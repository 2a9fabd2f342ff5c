# MODE
# Scan shift at 20 MHz. The chains run from the ingress_data pads to the
# egress_data pads through the test_mode muxes.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset pad high while it shifts. In test mode the
# pads reach the registers directly, so a reset here would clear the chains.
set_case_analysis 1 [get_ports {rst_n ingress_rst_n ring_rst_n}]

# CLOCKS
# The tester drives the three clock pads with the same 50 ns waveform.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ingress_clk -period 50.0 [get_ports ingress_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# The forwarded clock keeps toggling during shift.
create_generated_clock -name egress_clk -source [get_ports clk] -divide_by 1 [get_ports egress_clk]

source constraints/environment.sdc

# SCAN INPUTS
# A chain stays within one clock domain, but any ingress_data pad may feed
# a chain of any domain, so each pad is timed against all three clocks. The
# budgets count from the clock pins, which the tester drives together.
set scan_inputs [get_ports {ingress_data[*]}]
set add_delay {}
foreach clock {clk ingress_clk ring_clk} {
  set_input_delay -clock $clock -max 20.0 {*}$add_delay $scan_inputs
  set_input_delay -clock $clock -min 0.0 -add_delay $scan_inputs
  set add_delay -add_delay
}

# SCAN OUTPUTS
# The egress pads keep their forwarded clock, so the scan outputs are timed
# against egress_clk as in functional mode.
set egress_outputs [get_ports {egress_valid egress_first egress_data[*]}]
set_output_delay -clock egress_clk -max 20.0 $egress_outputs
set_output_delay -clock egress_clk -min 0.0 $egress_outputs
set_input_delay -clock egress_clk -max 20.0 [get_ports egress_credit]
set_input_delay -clock egress_clk -min 0.0 [get_ports egress_credit]

# OTHER PORTS
set_input_delay -clock ingress_clk -max 20.0 [get_ports {ingress_valid ingress_control}]
set_input_delay -clock ingress_clk -min 0.0 [get_ports {ingress_valid ingress_control}]
set_output_delay -clock ingress_clk -max 20.0 [get_ports ingress_credit]
set_output_delay -clock ingress_clk -min 0.0 [get_ports ingress_credit]

set_input_delay -clock ring_clk -max 20.0 [get_ports ring_in]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 20.0 [get_ports {ring_out ring_irq}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out ring_irq}]

source constraints/crossings.sdc
