# Genet-FMT

Genet-FMT is the record-to-dataset packer of a rugged tape data recorder, built as a full IHP SG13G2 chip at
100 MHz. It takes compressed records from the host-side compression chip on a 32-bit source-synchronous port,
appends a CRC-32C to each record, packs them into 32 KB datasets in eight 1024x64 SRAM banks, logs every record,
filemark and access point in a table staged in two 512x32 macros, and streams each dataset with its table to the
ECC and write-channel chip at 400 MB/s. A 25 MHz register ring carries control, status and memory BIST. The chip
has 94 pads and ten SRAM macros.

![Routed chip](doc/images/genet_fmt_routed.png)

*Routed chip from the first full sign-off run (commit 089808c, run `release`): signal wiring on Metal2 (blue),
Metal3 (green), Metal4 (orange) and Metal5 (purple), the TopMetal1 and TopMetal2 supply grid as frames, cell
outlines left out. The heavy Metal4 and Metal5 bundles at the spine's ends are the nets between the north and
south channels. The placed floorplan is in `doc/images/genet_fmt_placed.png`.*

## Status

The design is **not signed off**. The first full `make signoff` ran to the end from a fresh clone of commit
667777f on the frozen RTL, with the GDS scripts of commit 089808c (run record *First full sign-off run*). Its
verdict is SIGNOFF FAIL: 23 checks pass, and antenna, drc, slack, clocks, electrical and record fail. `lock` had
nothing to compare in the clone and passes in the project's checkout. Every open miss stands in
`signoff/pending` with its figure. The record miss is closed by the committed `runs/signoff.csv`.

- **RTL freeze**: the RTL is frozen at commit 16add48 (run record *RTL freeze and outline*). A later RTL change
  needs a failing test, a report or a review row that calls for it.
- **Outline**: the placed area of the frozen RTL, 2.714 mm2 with the macros, gives at 52% a core of
  2284.32 x 2283.12 um and a die of 2994.72 um square.
- Figures below come from run `release` unless another run is named. Timing is sign-off's, per mode and
  corner with extracted parasitics and 5% derates.

| target | specification | measured | source |
|---|---|---|---|
| clock | 100 MHz (ring 25 MHz), func, shift and bist, slow and fast corners | setup misses by 0.336 ns on 4 root gate enables (func, bist, slow); hold misses by up to 0.065 ns at 4 endpoints (two scan inputs, `ingress_valid`'s capture register, a clock gate enable); removal misses by 0.261 ns at one register; every other group met | `signoff run`, slack |
| port budgets | 4.5 ns in, 5.0 ns out, from the clock pin; 16 ns on the ring | output setup misses by 0.110 ns at `egress_first`; scan output hold by 0.418 ns (shift, fast, 6 pads); `ingress_credit` met | slack, output_setup, output_hold |
| clock tree | port registers within 0.5 ns of the mean, clock pin slew at most 150 ps (typical) | port skew 0.573 ns (3 of 60 clk registers); slew 188 ps at 2 of 4,436 pins | clocks |
| egress rate | at least 400 MB/s | 400.00 MB/s | bench `workload`, RTL |
| packer rate | LANES x 100 MHz | 800 MB/s (LANES = 8) | bench `backlog`, RTL |
| size | about 29,000 instances | 27,748 core cells, 10 macros, 94 pads | final database |
| core utilization | 52% at the outline | 52.0% placed, 54.3% routed (tree, repairs and diodes) | placement and final database |
| flops behind a clock gate | at least 95% | 98.0% (4,349 of 4,436 flops, 139 gates) | `scripts/gating_check`, final database |
| scan | 32 chains, each shifts | 32 chains shift in and out in shift mode: 26 of clk (119 to 120 flops), 5 of ingress_clk (235 to 236), 1 of ring_clk (153) | `scripts/scan_shift_sim`, final netlist |
| idle power | at most 15% of full load | 8.4% (1.756 of 20.835 mW standard-cell power) | `scripts/power_figures`, final netlist and parasitics |
| quarter-load power | at most 40% of full load | 34.5% (9.448 of 27.396 mW core power) | as above |
| BIST power | no more than full load | 80.6% of full-load core power (22.090 mW, of which 14.972 mW in the macros) | as above |
| static IR drop | at most 1.6% per rail | 0.18% (2.17 mV) worst rail, fed at the supply pads; own estimate 0.39% on VDD and 0.35% on VSS with sources on the pad links (`scripts/ir_budget`) | `signoff run`, ir |
| SRAM enables | only on accessed cycles | no enabled cycle without an access on any of the ten macros, functional and BIST ports | `scripts/gating_check` |
| BIST | all ten macros pass in a final-netlist simulation | all ten pass in 184,326 core cycles; a fail injected on mask bits 5 and 8 is reported | `scripts/bist_netlist_sim`, final netlist |
| coverage | 90% of lines and branches | 99.4% of lines, 98.3% of branches | coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 16 of 20 | mutants |
| DRC | clean | 911 markers in three classes: TopVia2 spacing at the pad links (TV2.b, 400), bond pad exit metal (Pad.fR, 94 to 112 a layer), TopMetal1 spacing (TM1.b, 3); density, front-end, wells and the other decks clean. All three classes were cleared after the run (commit f3f4d97) in a DRC-only run whose rule group 0 did not finish; no full run has used the fix yet | drc |
| LVS | clean | 25 of 25 items pass | lvs |
| antenna | clean | 1 net at ratio 272 (at most 200) | antenna |
| electrical | Liberty's slew and capacitance | 8 pins over slew, 11 over capacitance (slow corner) | electrical |

Closed:

- Specification (*Genet-FMT plan*, *Genet-FMT interface*, *Genet-FMT integration notes*), the *Design review*
  table with each row's covering test or run, and the Python reference model with its hand-worked cases.
- RTL of every unit, frozen; the self-checking testbench (11 runs), coverage and mutants at their bars.
- Constraints for `func`, `shift` and `bist` with port budgets from the clock pins; the flow SDC.
- Synthesis, floorplan at the frozen outline, pad ring with bond pads, power grid, 32 scan chains, placement,
  the clock tree with root gates, SRAM branches 1 ns ahead and the credit register off the tree, global and
  detailed routing with no overflow and no routing violation, antenna repair, fill cells, final views, the GDS
  with the kit's seal ring and tiled fill.
- Sign-off checks that pass: size, design, structure, placement, equiv, rtl, crossings, bench, coverage, mutants, gatesim, grid, parasitics, corners, constrained, exceptions, sdc, power, ir, macros, routing, lvs and goals.

Open (each in `signoff/pending` with its figure):

- **Timing** (slack): setup misses by 0.336 ns at 4 root gate enables, on the core reset level that every gate
  enable takes; `egress_first` misses its output setup by 0.110 ns; one reset removal misses by 0.261 ns and
  four hold checks by up to 0.065 ns at the fast corner; the scan outputs of the ingress and ring chains miss
  their hold at the `egress_data` pads by up to 0.418 ns in shift mode.
- **Clocks**: three clk port registers sit 0.573 ns from the mean arrival (limit 0.5 ns), and two clock pins
  see 188 ps of slew at the typical corner (limit 150 ps).
- **Electrical**: 8 pins over Liberty's slew limit and 11 over its capacitance limit at the slow corner, on
  nets that detour round the spine.
- **Antenna**: one net (ratio 272 against 200) left after three repair rounds.
- **DRC**: 911 markers in three classes at the pad ring (TopVia2 and TopMetal1 spacing at the supply pad
  links, bond pad exit metal). The fix landed after the run (run record *First DRC pass on the routed chip*)
  and passed a DRC-only sign-off run on a rebuilt layout of an earlier routing, but no full run has used it.
- **Record** (closed after the run): the full run compared its figures with a `runs/signoff.csv` that a
  partial recording had just written, and five figures were missing. `runs/signoff.csv` now holds all of
  them, and `make signoff` records each run.
- The next step is a scripted ECO on the routed database for the reset term into the root gates, the scan
  output delays, the long nets and the last antenna, and a branch of its own for the port registers in the
  clock tree balancing. The run record *First full sign-off run* gives each cause.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `genet_fmt` is the chip top |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model |
| `tests/` | the model's tests; `tests/cases/` holds hand-worked cases and the bench's replay stream with its generator |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, `bist.sdc`, and `flow.sdc` for place and route |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage |
| `scripts/` | the floorplan and scan check, layout pictures |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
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
| `make cts route finish gds` | clock tree, routing, final views and the GDS with seal ring and fill |
| `make netlist-sims` | scan shift, four-state and all-macro BIST simulations of the final netlist |
| `make power-figures gating-check ir-budget` | idle, quarter and BIST power against full load, gating share, SRAM enables, drop |
| `make signoff` | every stage to GDS, then `signoff run` (every check, all modes and corners) and the project's own checks; about 3 h at 8 threads |

The test command, which CI runs, is:

    bash .ci/run

Every stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.
