# Genet-FMT

Genet-FMT is the record-to-dataset packer of a rugged tape data recorder, built as a full IHP SG13G2 chip at
100 MHz. It takes compressed records from the host-side compression chip on a 32-bit source-synchronous port,
appends a CRC-32C to each record, packs them into 32 KB datasets in eight 1024x64 SRAM banks, logs every record,
filemark and access point in a table staged in two 512x32 macros, and streams each dataset with its table to the
ECC and write-channel chip at 400 MB/s. A 25 MHz register ring carries control, status and memory BIST. The chip
has 94 pads and ten SRAM macros on a die of 2994.72 um square.

![Final layout](doc/images/genet_fmt_routed.png)

*Final layout of release 1.1 (run `rebuild_1_1`): pad ring with bond pads, the ten SRAM macros (blue), the cell
rows shaded by logic density, and the clock nets on Metal4 and Metal5 (red). Drawn by `scripts/chip_image.py`
from the final DEF.*

## Status

Genet-FMT is **signed off** as release 1.1 at commit 393cc9b. Release 1.0 (commit 18b0583) stays signed off as
it was. The commits after 393cc9b change only documents, the layout picture, the generated pinout table with
the header text of its generator, and the run table.

Release 1.1 has the RTL, testbench, outline, constraints and targets of release 1.0. What changed is the back end:

- clock gates copied where their registers lie far apart, with a trunk chain to each root gate;
- smaller tree buffers and fewer balancing stages;
- scan chains stitched again in clock order after the tree;
- tie cells shared among nearby loads;
- an SRAM lead of 1.1 ns;
- an ECO with a finishing pass;
- a faster metal fill.

Run record *Release 1.1* gives both releases side by side, with the run behind each figure.

The release 1.1 figures come from run `rebuild_1_1`, a clean clone with `build/` linked to an empty folder.
`make views THREADS=8` built every stage and the views at commits 2937eb1 and dea3f94; the second differs only in
`flow/eco.tcl` and was checked out before the ECO began. `make signoff THREADS=8` then ran at commit 230a859,
which adds the views it built, on the same build. It ended

    SIGNOFF PASS genet_fmt: 30 passed; not applicable: frozen, levels, faults, record

with `lock` compared (limits and testbench) and every own check passing beside it. `make release THREADS=8` ran
`signoff run --release` on the same build at commit 393cc9b, which adds the record of `make signoff`, with nothing in `signoff/pending`, from 02:37 to
02:59 on 2026-12-23 (the DRC check, the kit's main deck and density, 1,359 s):

    SIGNOFF PASS genet_fmt: 31 passed; not applicable: frozen, levels, faults

Every database of `rebuild_1_1` from placement to the final stage equals by SHA-256 that of an earlier build
of the same flow in the project's checkout (run `finishing_trial`).

Rebuilding release 1.0: `git checkout 18b0583`, link `build/` to an empty folder, and run `make signoff
THREADS=8` (5.1 h on the machine of run `rebuild`), then `make release THREADS=8`. Run record *Release 1.0*
gives what that run wrote and its SHA-256 sums.

The own power figures of release 1.0 as released carried no wire parasitics (run record *Power and area
recovery after release 1.0*). Since then, `scripts/power_figures` and `scripts/ir_budget` read the final
SPEF. Measured that way, release 1.0 draws 29.243 mW of standard-cell power at full load. The table gives
release 1.1 measured with the SPEF, and release 1.0 both ways.

- **RTL freeze**: the RTL was frozen at commit 16add48 (run record *RTL freeze and outline*), with one
  report-driven change before release 1.0 (commit e3d53ab). Release 1.1 changes no RTL, and `tb/` equals the
  locked testbench.
- **Outline**: a core of 2284.32 x 2283.12 um and a die of 2994.72 um square, as in release 1.0.
- Timing is sign-off's, per mode and corner, with extracted parasitics and 5% derates.

| target | specification | release 1.1 (run `rebuild_1_1`) | release 1.0 (run `rebuild`) | source |
|---|---|---|---|---|
| clock | 100 MHz (ring 25 MHz), func, shift and bist, slow and fast corners | setup met, worst +0.549 ns (`ingress_credit` output, func and bist, slow), +5.964 ns in shift; hold met, worst +0.078 ns (`ingress_data[0]` to `capture_data[0]_reg`, fast, every mode); removal +0.212 ns (fast), recovery +2.890 ns (slow) | setup +0.290 ns, hold +0.071 ns | `signoff run`, slack |
| port budgets | 4.5 ns in, 5.0 ns out, from the clock pin; 16 ns on the ring | all egress outputs meet setup (worst +0.980 ns, `egress_data[28]`, slow) and hold (worst +0.101 ns, `egress_valid`, fast); scan outputs in shift hold +0.101 ns; `ingress_credit` setup +0.549 ns | egress setup +0.926 ns, hold +0.132 ns; `ingress_credit` +0.434 ns | slack, output_setup, output_hold |
| clock tree | port registers within 0.5 ns of the mean, clock pin slew at most 150 ps (typical) | port skew 0.235 ns on clk (`pad_data[4]_reg`, slow), 0.191 ns on ingress_clk, 0.105 ns on ring_clk; 1.356 ns on clk in shift (limit 1.5); clock pin slew 53.4 ps; mean arrival 3.468 ns on clk, 2.423 on ingress_clk, 2.128 on ring_clk (slow); `clock_skew_ns` 2.093 ns | port skew 0.456 ns (clk, slow); clk mean 4.311 ns; `clock_skew_ns` 2.549 ns | clocks |
| egress and packer rates | 400 MB/s; LANES x 100 MHz | 400.00 MB/s; 800 MB/s | the same | bench |
| size | about 29,000 instances | 23,824 standard cells without fill (4,447 flops, 469 delay cells, 574 diodes, 1,020 tie cells), 10 macros, 94 pads; 494,830 um2 | 29,630 cells (2,135 delay cells, 4,341 ties); 586,470 um2 | final database, size |
| hold delay cells | at most 1,000, at most 100 on shift links | 475 hold cells: 72 on shift links, 120 on scan input pads, 104 on SRAM inputs, 37 on ingress inputs, 26 on crossings, 116 other | 2,142: 1,262 on shift links | `make hold-cells` |
| core utilization | 52% at the outline | 53% routed | 55% routed | final database |
| full-load power | at least 5% below release 1.0 | 25.322 mW standard-cell power, 13.4% below release 1.0's 29.243 mW with SPEF | 29.243 mW with SPEF (22.221 mW as released, without wires) | `scripts/power_figures` |
| idle power | at most 15% of full load | 14.4% (3.647 of 25.322 mW) | 11.6% with SPEF (11.9% as released) | `scripts/power_figures` |
| quarter-load power | at most 40% of full load | 37.0% (11.797 of 31.883 mW core power) | 36.9% with SPEF | as above |
| BIST power | no more than full load | 75.6% (24.118 mW) | 72.3% with SPEF | as above |
| flops behind a clock gate | at least 95% | 97.1% (4,317 of 4,447, 143 gates) | 97.1% (138 gates) | `scripts/gating_check` |
| SRAM enables | only on accessed cycles | no enabled cycle without an access on any of the ten macros | the same | `scripts/gating_check` |
| scan | 32 chains, each shifts | 32 chains shift in and out in shift mode: 22 of clk (141 to 142 flops), 8 of ingress_clk (147 to 148), 2 of ring_clk (77), in clock order after the tree, with no lockup latch | 32 of 32 | `scripts/scan_shift_sim`, final netlist |
| BIST | all ten macros pass in a final-netlist simulation | all ten pass in 184,326 core cycles; a fail injected on mask bits 5 and 8 is reported | the same | `scripts/bist_netlist_sim`, final netlist |
| static IR drop | at most 1.6% per rail | sign-off 0.140% on VDD (1.68 mV) and 0.136% on VSS (1.63 mV), fed at the supply pads; own estimate 0.34% on VDD (4.11 mV) and 0.38% on VSS (4.57 mV) at 31.90 mW with the final SPEF | sign-off 0.161% and 0.164% | `signoff run`, ir; `scripts/ir_budget` |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.4% and 98.3%; 27 of 30 and 16 of 20 (the locked bench, RTL unchanged) | the same | coverage, mutants |
| DRC | clean | no marker in any deck: the kit's 863 rules and density (`make signoff`, 2,410 s); the main deck and density again in the release run, no marker (1,359 s) | no marker | drc |
| LVS | clean | 25 of 25 items; 199,083 instances, 23,956 nets and 86 ports compared | 25 of 25 | lvs |
| antenna, electrical | clean; Liberty's slew, capacitance and fanout | no net over the rule; every pin within its limits at every corner | the same | antenna, electrical |
| hand-off views | equal to the built ones | 7 of 7 equal | 7 of 7 | rebuilt |
| metal fill | the same fill, faster | 49 s against 16 min 6 s, with the same geometry on every layer by XOR | 38 min on the machine of release 1.0 | run record *Release 1.1*, section *Metal fill* |

Closed:

- Specification (*Genet-FMT plan*, *Genet-FMT interface*, *Genet-FMT integration notes*), the *Design review*
  table, the Python reference model and its hand-worked cases.
- RTL of every unit, frozen. The locked self-checking testbench (11 runs), with coverage and mutants at their
  bars.
- Constraints for `func`, `shift` and `bist` with port budgets from the clock pins, and the flow SDC.
- The full flow to GDS and hand-off views, with the back end of release 1.1 above.
- Release 1.0 and release 1.1, each with a full `make signoff` from an empty folder and a release run.
- The project's own checks on the final netlist and database: scan shift of all 32 chains, four-state
  simulation, BIST on all ten macros with an injected fail and the self-test, power by state, gating and SRAM
  enables, and the static drop per rail.

Open:

- **Idle margin**: idle power is 14.4% of full load, 0.15 mW inside the 15% limit. The trunk chains and the
  shared delay ahead of the early root gates toggle in idle too (run record *Release 1.1*, section *Power by
  class*).
- **Shift-mode port skew**: 1.356 ns at `stage_valid[3]_reg`, on the egress branch that leads the forwarded
  clock, 0.144 ns inside that mode's 1.5 ns limit.
- **Clock spread**: the clk registers spread over 1.87 ns at sign-off (slow), from the egress lead branch to the
  ungated branch.
- **Not analysed or not made**: capture-mode timing and test patterns, power in scan shift, the IOVDD and
  IOVSS currents and simultaneous switching of the outputs (*Genet-FMT integration notes*, section *Limits
  and open items*); mutant survivors 1, 28, 31, 95, 102, 105 and 111 stand at the bar.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `genet_fmt` is the chip top |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model |
| `tests/` | the model's tests; `tests/cases/` holds hand-worked cases and the bench's replay stream with its generator |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, `bist.sdc`, and `flow.sdc` for place and route |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage |
| `scripts/` | the floorplan and scan check, netlist simulations, power, gating and drop scripts, the hold cell report, layout pictures |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `views/` | the committed hand-off views of release 1.1 (run `rebuild_1_1`): LEF, Liberty by corner, SDC by mode, written by `make views` |
| `doc/` | plan, interface specification, integration notes, review table |
| `runs/` | run table and run records |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`. Sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make synth` | synthesis into `build/synth/genet_fmt.v` |
| `make place` | floorplan, power grid, scan and placement into `build/pnr/3_place.odb` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make test` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed database |
| `make vectors` | regenerates the bench's replay stream from the model |
| `make mode-timing` | placed timing of each sign-off mode |
| `make cts route eco finish gds` | clock tree with the scan chains in clock order, routing, the ECO in two passes on the routed database, final views and the GDS with seal ring and fill |
| `make hold-cells` | where the final database's hold delay cells sit, by class of hold path |
| `make views` | hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) into `build/views` from the final database |
| `make views-readback` | reads every view back and sets its slacks beside the sign-off run's (`SIGNOFF_REPORT=...`) |
| `make views-commit` | copies the built LEF, Liberty and SDC into `views/` |
| `make views-record` | size and SHA-256 of the GDS and each SPEF |
| `make pinout RUN="..."` | writes `doc/pinout.rst` from the final database and the pad list, and fails where they disagree |
| `make netlist-sims` | scan shift, four-state and all-macro BIST simulations of the final netlist |
| `make power-figures gating-check ir-budget` | idle, quarter and BIST power against full load, gating share, SRAM enables, drop |
| `make signoff` | every stage to GDS and the views, then `signoff run --record` (every check, all modes and corners) and the project's own checks; about 1 h 45 min at 8 threads from an empty folder on this machine (run `rebuild_1_1`, counting only the build and sign-off; 5.1 h for release 1.0's run `rebuild` on a slower one) |
| `make release` | `signoff run --release` on a build that `make signoff` brought up to date, once its record is committed and nothing is pending; 22 min at 8 threads (release 1.1) |

The test command, which CI runs, is:

    bash .ci/run

Every stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.
