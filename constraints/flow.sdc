source constraints/common.sdc

# TEST PINS
# Placement and the clock tree see the functional clocks with scan_en and
# test_mode left free, so that the scan enable tree and the shift paths get
# their setup and hold repair in the same runs.

# scan_en changes between shift and capture. Sign-off holds it constant in
# every mode, and a tester gives it a whole 50 ns shift cycle less the 20 ns
# port budget. Here it gets one 10 ns cycle with no input delay, so that its
# tree of about 4,400 loads is buffered and sized without setup repair
# chasing a budget that no test uses. Like the other ports it counts from
# the mean clock arrival. The first clock replaces the delays of the reading
# before the tree, and the others add to it.
set scan_enable [get_ports scan_en]
set add_delay {}
foreach clock {clk ingress_clk ring_clk} {
  set tester [at_mean_arrival $clock]
  set_input_delay {*}$tester -max 0.0 {*}$add_delay $scan_enable
  set_input_delay {*}$tester -min 0.0 -add_delay $scan_enable
  set add_delay -add_delay
}

# In shift mode any ingress_data pad may feed a chain of any domain, and the
# tester times it from the clock of that chain, as in the shift constraints.
# The pads get the same entries here, so that hold repair sees the scan
# inputs of every chain. The hold check of one clock's entry into the
# registers of another models no launch of the tester and is cut.
set scan_inputs [get_ports {ingress_data[*]}]
foreach clock {clk ring_clk} {
  set tester [at_mean_arrival $clock]
  set_input_delay {*}$tester -max 4.5 -add_delay $scan_inputs
  set_input_delay {*}$tester -min 0.0 -add_delay $scan_inputs
}
foreach launch {clk ingress_clk ring_clk} {
  foreach capture {clk ingress_clk ring_clk} {
    if {$launch != $capture} {
      set_false_path -hold -from [get_clocks $launch] -through $scan_inputs -to [get_clocks $capture]
    }
  }
}

# test_mode stays at one value through a whole test, so the paths that it
# selects are timed and the paths from the pin itself are not.
set_input_delay -clock clk 0.0 [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# FORWARDED CLOCK BEFORE THE TREE
# With ideal clocks egress_clk reaches its port with no delay while the egress
# data still pays its 16 mA pad, which makes every egress output look 3 ns late
# at placement. Until the tree is built the forwarded clock gets 3.0 ns of
# source latency, a little under the same pad's delay into 2 pF at the slow
# corner, so the placer judges the egress budget as the built tree will.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -source 3.0 [get_clocks egress_clk]
}
