# Genet-FMT

Genet-FMT is the record-to-dataset packer of a rugged tape data recorder, built as a full IHP SG13G2 chip at
100 MHz. It takes compressed records from the host-side compression chip on a 32-bit source-synchronous port,
appends a CRC-32C to each record, packs them into 32 KB datasets in eight 1024x64 SRAM banks, logs every record,
filemark and access point in a table staged in two 512x32 macros, and streams each dataset with its table to the
ECC and write-channel chip at 400 MB/s. A 25 MHz register ring carries control, status and memory BIST. The chip
has 94 pads and ten SRAM macros.

![Routed chip](doc/images/genet_fmt_routed.png)

*Final layout of run `close` (commit 6a325b1): pad ring with bond pads, the ten SRAM macros (blue), the
cell rows shaded by logic density, and the clock nets on Metal4 and Metal5 (red). Drawn by
`scripts/chip_image.py` from the final DEF.*

## Status

The design is **not signed off**. Run `close`, a full `make signoff` in the project's own checkout from an empty
build folder (run record *Closure of the first full run's misses*), ended with

    SIGNOFF FAIL genet_fmt (not signed off): 24 passed; failed: antenna, drc, clocks; open: slack, electrical

The antenna, drc and clocks checks met every item on the layout and failed only on rows of run `release` left
in `signoff/pending` (*nothing fails under the pending row*). The rows are removed now, and
`signoff run --only antenna,clocks,slack,electrical` with the new list passes antenna and clocks and leaves slack and electrical open
(`SIGNOFF PARTIAL`); the drc check, clean on every deck, was not run again for its row. Two misses stay
open: output hold at `egress_first` (-0.014 ns at the fast corner) and Liberty's limits on nine nets. The run
started at commit 45ec5f7 and finished at commit 6a325b1. Its route stage stopped three times and was fixed and
resumed with every earlier stage kept, as the run record says. Each open miss stands in `signoff/pending` with
its figure, and `runs/signoff.csv` holds this run's figures.

- **RTL freeze**: the RTL was frozen at commit 16add48 (run record *RTL freeze and outline*). One change
  after the freeze, called for by the slack report of run `release`, gives each root gate a register for its
  reset term and the egress outputs pad registers of their own (commit e3d53ab, run record *Closure of the
  first full run's misses*).
- **Outline**: the placed area of the frozen RTL, 2.714 mm2 with the macros, gives at 52% a core of
  2284.32 x 2283.12 um and a die of 2994.72 um square, which the specification's limits now hold as a goal.
- Figures below come from run `close` unless another run is named. Timing is sign-off's, per mode and
  corner with extracted parasitics and 5% derates.

| target | specification | measured | source |
|---|---|---|---|
| clock | 100 MHz (ring 25 MHz), func, shift and bist, slow and fast corners | setup met, worst +0.265 ns (func and bist, slow); hold met at every register, worst +0.042 ns (fast); removal +0.092 ns; root gate enables +1.139 ns | `signoff run`, slack |
| port budgets | 4.5 ns in, 5.0 ns out, from the clock pin; 16 ns on the ring | every egress output meets setup (worst +0.536 ns, `egress_data[28]`); output hold misses by 0.014 ns at `egress_first` (fast, all modes), the other 33 met; scan outputs in shift mode met (worst hold +0.175 ns, `egress_data[13]`, fast); `ingress_credit` met | slack, output_setup, output_hold |
| clock tree | port registers within 0.5 ns of the mean, clock pin slew at most 150 ps (typical) | port skew 0.324 ns, clock pin slew 48 ps, met in every mode and corner; clk insertion 4.01 ns (slow) | clocks |
| egress rate | at least 400 MB/s | 400.00 MB/s | bench `workload`, RTL |
| packer rate | LANES x 100 MHz | 800 MB/s (LANES = 8) | bench `backlog`, RTL |
| size | about 29,000 instances | 29,555 core cells (4,447 flops, 2,066 delay cells, 977 diodes), 10 macros, 94 pads | final database |
| core utilization | 52% at the outline | 52% placed, 54.7% routed (tree, repairs and diodes) | placement and final database |
| flops behind a clock gate | at least 95% | 97.1% (4,317 of 4,447 flops, 138 gates) | `scripts/gating_check`, final database |
| scan | 32 chains, each shifts | 32 chains shift in and out in shift mode: 22 of clk (141 to 142 flops), 8 of ingress_clk (147 to 148), 2 of ring_clk (77) | `scripts/scan_shift_sim`, final netlist |
| idle power | at most 15% of full load | 11.7% (2.556 of 21.835 mW standard-cell power) | `scripts/power_figures`, final netlist and parasitics |
| quarter-load power | at most 40% of full load | 35.9% (10.205 of 28.396 mW core power) | as above |
| BIST power | no more than full load | 81.2% of full-load core power (23.051 mW, of which 14.972 mW in the macros) | as above |
| static IR drop | at most 1.6% per rail | 0.16% (1.98 mV) worst rail, fed at the supply pads; own estimate 0.40% on VDD and 0.38% on VSS with sources on the pad links (`scripts/ir_budget`) | `signoff run`, ir; `scripts/ir_budget` |
| SRAM enables | only on accessed cycles | no enabled cycle without an access on any of the ten macros, functional and BIST ports | `scripts/gating_check` |
| BIST | all ten macros pass in a final-netlist simulation | all ten pass in 184,326 core cycles; a fail injected on mask bits 5 and 8 is reported | `scripts/bist_netlist_sim`, final netlist |
| coverage | 90% of lines and branches | 99.4% of lines, 98.3% of branches | coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 16 of 20 | mutants |
| DRC | clean | clean: no marker in the back-end, front-end, wells, density and extra decks, rule group 0 included (69 min) | drc |
| LVS | clean | 25 of 25 items pass | lvs |
| antenna | clean | no net over the rule | antenna |
| electrical | Liberty's slew and capacitance | 3 pins over slew (2.522 ns against 2.507) and 9 over capacitance (worst 392.5 fF against 300), slow corner, all on the nets of nine delay cells that hold repair made of design repair's buffers | electrical |

Closed:

- Specification (*Genet-FMT plan*, *Genet-FMT interface*, *Genet-FMT integration notes*), the *Design review*
  table with each row's covering test or run, and the Python reference model with its hand-worked cases.
- RTL of every unit, frozen, with one report-driven change (a reset register beside each root gate, egress pad
  registers); the self-checking testbench (11 runs), coverage and mutants at their bars.
- Constraints for `func`, `shift` and `bist` with port budgets from the clock pins; the flow SDC.
- Synthesis, floorplan at the frozen outline, pad ring with bond pads, power grid, 32 scan chains shared among
  the domains by their flops, placement with the egress registers at their pads, the clock tree balanced on
  global routes with SRAM branches 1 ns ahead, an egress branch with the forwarded clock, port registers
  held to their mean and the credit register off the tree, global and detailed routing, the ECO on the routed
  database (extracted repairs, scan-leg delay cells, antenna diodes), fill cells, final views, the GDS with the
  kit's seal ring and tiled fill.
- From run `release`: the root gate setup, the four hold misses and the removal miss, the scan output hold in
  shift mode, port skew and clock pin slew, and the antenna net are met in `close`. The DRC markers of
  `release` (TV2.b, Pad.fR, TM1.b) are gone, and every deck finished.
- Sign-off checks that pass in `close`: lock, size, design, structure, placement, equiv, rtl, crossings,
  bench, coverage, mutants, gatesim, grid, parasitics, corners, constrained, exceptions, sdc, power, ir,
  macros, routing, lvs and goals, and antenna, drc and clocks on every item but the stale rows.

Open (each in `signoff/pending` with its figure):

- **Output hold at `egress_first`** (slack): -0.014 ns at the fast corner. The 16 mA pad rises 0.34 ns slower
  than it falls into 2 pF, so the forwarded clock needs about 0.25 ns of lead on its branch, which the egress
  branch does not give yet. Setup of the egress outputs has +0.536 ns to spare.
- **Electrical**: 3 slew and 9 capacitance pins on the bank write data and mask nets, driven by nine delay
  cells that hold repair at global route resized from design repair's buffers, which the ECO cannot size up.
- **Stale pending rows**: the antenna, drc and clocks checks of `close` passed on the layout and failed only
  on the rows of `release` in `signoff/pending`, which had not been removed before the run. They are removed
  now, so the next full run judges them against the new list.
- Both fixes above are described in the run record and were not run. The tree stage still leaves buffers
  without a load when it moves a port register twice; the route stage removes them.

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
| `views/` | the committed hand-off views: LEF, Liberty by corner, SDC by mode, written by `make views` |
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
| `make cts route eco finish gds` | clock tree, routing, the ECO on the routed database, final views and the GDS with seal ring and fill |
| `make hold-cells` | where the final database's hold delay cells sit, by class of hold path |
| `make views` | hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) into `build/views` from the final database |
| `make views-readback` | reads every view back and sets its slacks beside the sign-off run's (`SIGNOFF_REPORT=...`) |
| `make views-commit` | copies the built LEF, Liberty and SDC into `views/` |
| `make views-record` | size and SHA-256 of the GDS and each SPEF |
| `make netlist-sims` | scan shift, four-state and all-macro BIST simulations of the final netlist |
| `make power-figures gating-check ir-budget` | idle, quarter and BIST power against full load, gating share, SRAM enables, drop |
| `make signoff` | every stage to GDS, then `signoff run` (every check, all modes and corners) and the project's own checks; about 3 h at 8 threads |

The test command, which CI runs, is:

    bash .ci/run

Every stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.
