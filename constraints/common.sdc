# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ingress_clk -period 10.0 [get_ports ingress_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# The egress clock is clk forwarded through its own pad, so the egress port
# budgets count from the egress_clk port itself.
create_generated_clock -name egress_clk -source [get_ports clk] -divide_by 1 [get_ports egress_clk]

source constraints/environment.sdc

# PORT BUDGETS
# Every port sits on a pad, so its budget counts from the edge at its clock's
# pin. The inputs' hold of 0 ns at the pin against clock trees of about 2 ns
# is met by delay cells that the flow's hold repair inserts.

# INGRESS
set ingress_inputs [get_ports {ingress_valid ingress_control ingress_data[*]}]
set_input_delay -clock ingress_clk -max 4.5 $ingress_inputs
set_input_delay -clock ingress_clk -min 0.0 $ingress_inputs
set_output_delay -clock ingress_clk -max 5.0 [get_ports ingress_credit]
set_output_delay -clock ingress_clk -min 0.0 [get_ports ingress_credit]

# EGRESS
set egress_outputs [get_ports {egress_valid egress_first egress_data[*]}]
set_output_delay -clock egress_clk -max 5.0 $egress_outputs
set_output_delay -clock egress_clk -min 0.0 $egress_outputs
set_input_delay -clock egress_clk -max 4.5 [get_ports egress_credit]
set_input_delay -clock egress_clk -min 0.0 [get_ports egress_credit]

# RING
set_input_delay -clock ring_clk -max 16.0 [get_ports ring_in]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 16.0 [get_ports {ring_out ring_irq}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out ring_irq}]

# RESETS
# The reset pads are asynchronous to every clock. Each is bounded to its
# reset_sync like a crossing and has no hold check.
set reset_ports [get_ports {rst_n ingress_rst_n ring_rst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

source constraints/crossings.sdc
