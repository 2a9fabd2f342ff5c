include = "signoff/genet_fmt.limits.toml"
design = "design.json"

# A 3 mm die with ten macros takes the rule decks and the gate-level runs well past their default time-outs.
# The DRC decks took 61 minutes of a full run at 4, so 6 leaves room for a loaded machine.
patience = 6

[files]
synth = "build/synth/genet_fmt.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# CORNERS
# The kit gives the pads' Liberty apart from the standard cells. The SRAM
# views are taken by role, so the fast corner uses their -55 C view.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# BOARD LOAD
[[timing.macro_pin]]
name = [
  "u_pad_egress_clk/pad",
  "u_pad_egress_valid/pad",
  "u_pad_egress_first/pad",
  "u_pad_egress_data_*/pad",
  "u_pad_ingress_credit/pad",
  "u_pad_ring_out/pad",
  "u_pad_ring_irq/pad",
]
reason = "the 2 pF board load takes the 16 mA pad to within 5% of its capacitance limit and 3% of its default slew limit at the slow corner, while its delay tables reach 15 pF"

# PORT REGISTERS
[[timing.offset]]
name = ["u_core.u_ingress_port.ingress_credit_reg"]
reason = "the credit register is clocked by one buffer from the ingress_clk pad, ahead of the tree, so that ingress_credit meets its 5.0 ns output budget at the pin"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*write_even_gray*", "*write_odd_gray*", "*read_even_gray*", "*read_odd_gray*"]
reason = "FIFO Gray pointers, each bit through a two-stage sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["*.request_reg", "*.acknowledge_reg"]
reason = "four-phase ring handshake levels, each through a sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["*.read_ready_reg"]
reason = "FIFO read side ready level into the ingress domain through a sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["*.irq_level_reg"]
reason = "interrupt level into ring_clk through a sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["*.link_up_reg", "*.overrun_toggle_reg", "*.u_sync_release.stage[1]_reg"]
reason = "link state, overrun toggle and reset levels of one domain carried into another through a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["*.storage_even*", "*.storage_odd*"]
reason = "FIFO words are read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["*.request_address*", "*.request_data*", "*.request_read_reg", "*.answer_data*"]
reason = "ring request and answer words are held while the handshake level that follows them passes its synchronizer"

# The reset bypass of test mode leaves no synchronizer. The shift mode holds
# the reset pads high and is not searched once the chains exist, so the
# entry holds in the functional modes.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ingress_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "each reset pad is asserted asynchronously and released through reset_sync in its own domain"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["ingress_data*", "egress_data*"]
stage = "layout"
reason = "scan flops and chains are inserted by the place and route flow, with the chains between the ingress_data and egress_data pads"

# POWER
[power]
workload = "test=workload"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/genet_fmt.lef"
built = "build/views/genet_fmt.lef"

[[rebuilt]]
committed = "views/genet_fmt_*.lib"
built = "build/views/genet_fmt_*.lib"

[[rebuilt]]
committed = "views/genet_fmt_*.sdc"
built = "build/views/genet_fmt_*.sdc"
