# Genet-FMT

Genet-FMT is the record-to-dataset packer of a rugged tape data recorder, built as a full IHP SG13G2 chip at
100 MHz. It takes compressed records from the host-side compression chip on a 32-bit source-synchronous port,
appends a CRC-32C to each record, packs them into 32 KB datasets in eight 1024x64 SRAM banks, logs every record,
filemark and access point in a table staged in two 512x32 macros, and streams each dataset with its table to the
ECC and write-channel chip at 400 MB/s. A 25 MHz register ring carries control, status and memory BIST. The chip
has 94 pads and ten SRAM macros on a die of 2994.72 um square.

![Final layout](doc/images/genet_fmt_routed.png)

*Final layout of run `closing` (database of commit a83b74e, equal to that of run `rebuild`): pad ring with
bond pads, the ten SRAM macros (blue), the cell rows shaded by logic density, and the clock nets on Metal4 and
Metal5 (red). Drawn by `scripts/chip_image.py` from the final DEF.*

## Status

Genet-FMT is **signed off** as release 1.0, at commit 18b0583. From a clean checkout of that commit, with
`build/` linked to an empty folder, `make signoff THREADS=8` built every stage, the GDS and the views, ran
`signoff run --record` over every check with the project's own checks beside it, and ended SIGNOFF PASS (run
`rebuild`, 23:23 on 2026-12-21 to 04:31 on 2026-12-22, 5 h 7 min). `make release THREADS=8` then ran `signoff
run --release` on the same build with nothing in `signoff/pending`, from 03:11 to 04:05 on 2026-12-22 (run
record *Release 1.0*). They ended

    SIGNOFF PASS genet_fmt: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS genet_fmt: 31 passed; not applicable: frozen, levels, faults

Work after release 1.0 recovers power and area at the clock tree's cause with the same RTL, outline and targets
(run record *Power and area recovery after release 1.0*). It is not signed off: the new tree (commit e4db1e4), the
shared tie cells and the power classes have run only up to the tree stage (run ``tree_trial``). That work also
found that ``scripts/power_figures`` and ``scripts/ir_budget`` measured release 1.0 without wire parasitics.
Both now read the final SPEF. Measured again that way, release 1.0 draws 29.243 mW of standard-cell power at full
load and 3.383 mW idle (11.6%), and its own static drop estimate is 4.77 mV on VDD and 6.88 mV on VSS. The power
and drop rows below give the figures as released, without wires.

The record check is not compared in the run that writes the record. `make signoff` wrote `runs/signoff.csv`
equal to the committed record, which the release run then compared.

Run `closing` (run record *Closure of the first full run's misses*, section *Run closing*) took the three
misses of run `final` at their causes and ran again from the route database of run `final`: the ECO
(commit 00c2afd, equal byte for byte at a83b74e), the final stage, the GDS with the new fill (106bb51) and the
views (committed in eaba5b7), and passed its release run at commit cfb9c23. Run `rebuild` wrote the same
databases, netlists, SPEF and views byte for byte at every stage; its GDS differs only in the dates of the
structure headers. Commit 18b0583 differs from cfb9c23 only in documents, the layout picture and the
generated pinout table.

The release runs ran the kit's main deck (591 rules) and its density deck, with no marker. They leave the
kit's extra rules out for a design above 10,000 cells. The DRC check of `make signoff` in run `rebuild` ran
every deck (863 rules and density) with no marker (5,808 s), as `signoff run --only drc` had on the GDS of run
`closing` (5,658 s).

- **RTL freeze**: the RTL was frozen at commit 16add48 (run record *RTL freeze and outline*). One change
  after the freeze, called for by the slack report of run `release`, gives each root gate a register for its
  reset term and the egress outputs pad registers of their own (commit e3d53ab, run record *Closure of the
  first full run's misses*).
- **Outline**: the placed area of the frozen RTL, 2.714 mm2 with the macros, gives at 52% a core of
  2284.32 x 2283.12 um and a die of 2994.72 um square, which the specification's limits hold as a goal.
- Figures below come from run `rebuild` at commit 18b0583 and are equal to those of run `closing`: the
  sign-off checks and the record from its `make signoff` (`signoff run --record`), and the project's own
  checks from the same `make signoff` on the same database. Timing is sign-off's, per mode and corner with extracted parasitics and 5% derates.

| target | specification | measured | source |
|---|---|---|---|
| clock | 100 MHz (ring 25 MHz), func, shift and bist, slow and fast corners | setup met, worst +0.290 ns (func and bist, slow); hold met, worst +0.071 ns (fast, every mode); removal +0.332 ns (fast), recovery +1.417 ns (slow); root gate enables +1.349 ns setup, +0.497 ns hold | `signoff run`, slack |
| port budgets | 4.5 ns in, 5.0 ns out, from the clock pin; 16 ns on the ring | all 34 egress outputs meet setup (worst +0.926 ns, `egress_data[31]`, slow) and hold (worst +0.132 ns, `egress_first`, fast); scan outputs in shift mode met (worst hold +0.236 ns, `egress_data[18]`, fast); `ingress_credit` setup +0.434 ns | slack, output_setup, output_hold |
| clock tree | port registers within 0.5 ns of the mean, clock pin slew at most 150 ps (typical) | port skew 0.456 ns at `queue_data[3][57]_reg` (clk, slow), 0.135 ns on ingress_clk; clock pin slew 50.5 ps; clk mean arrival 4.311 ns (slow) | clocks |
| egress rate | at least 400 MB/s | 400.00 MB/s | bench `workload`, RTL |
| packer rate | LANES x 100 MHz | 800 MB/s (LANES = 8) | bench `backlog`, RTL |
| size | about 29,000 instances | 29,630 standard cells without fill (4,447 flops, 2,135 delay cells, 638 diodes, 4,341 tie cells), 10 macros, 94 pads | final database |
| core utilization | 52% at the outline | 52% placed, 55% routed (tree, repairs and diodes) | placement and final database |
| flops behind a clock gate | at least 95% | 97.1% (4,317 of 4,447 flops, 138 gates) | `scripts/gating_check`, final database |
| scan | 32 chains, each shifts | 32 chains shift in and out in shift mode: 22 of clk (141 to 142 flops), 8 of ingress_clk (147 to 148), 2 of ring_clk (77) | `scripts/scan_shift_sim`, final netlist |
| idle power | at most 15% of full load | 11.9% (2.655 of 22.221 mW standard-cell power) | `scripts/power_figures`, final netlist and parasitics |
| quarter-load power | at most 40% of full load | 36.1% (10.402 of 28.782 mW core power) | as above |
| BIST power | no more than full load | 80.9% of full-load core power (23.297 mW, of which 14.972 mW in the macros) | as above |
| static IR drop | at most 1.6% per rail (2% at 1.25 times full load) | sign-off 0.161% on VDD (1.94 mV) and 0.164% on VSS (1.97 mV), fed at the supply pads; own estimate 0.33% on VDD and 0.30% on VSS with sources on the pad links | `signoff run`, ir; `scripts/ir_budget` |
| SRAM enables | only on accessed cycles | no enabled cycle without an access on any of the ten macros, functional and BIST ports | `scripts/gating_check` |
| BIST | all ten macros pass in a final-netlist simulation | all ten pass in 184,326 core cycles; a fail injected on mask bits 5 and 8 is reported; the self-test on a copy with bank 2's BIST data tied low fails bank 2 alone | `scripts/bist_netlist_sim`, final netlist |
| coverage | 90% of lines and branches | 99.4% of lines, 98.3% of branches | coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%), 16 of 20 (80%) | mutants |
| DRC | clean | no marker in any deck: the kit's 863 rules and density (`make signoff`, 5,808 s); the main deck and density also in the release run (3,217 s) | drc |
| LVS | clean | 25 of 25 items pass | lvs |
| antenna | clean | no net over the rule (the 16 mA output pads' inputs have no gate area in their LEF and are not checked) | antenna |
| electrical | Liberty's slew, capacitance and fanout | met at every corner; worst capacitance 275.7 fF at `place5258/X` (at most 300), slow | electrical |
| hand-off views | LEF, Liberty by corner, SDC by mode, equal to the built ones | the committed views equal the built ones (7 of 7); every view reads back, and the SDC views time within 0.07 ns of sign-off in every mode and corner | rebuilt; `make views-readback` |

Closed:

- Specification (*Genet-FMT plan*, *Genet-FMT interface*, *Genet-FMT integration notes*), the *Design review*
  table with each row's covering test or run, and the Python reference model with its hand-worked cases.
- RTL of every unit, frozen, with one report-driven change (a reset register beside each root gate, egress pad
  registers); the self-checking testbench (11 runs), coverage and mutants at their bars.
- Constraints for `func`, `shift` and `bist` with port budgets from the clock pins; the flow SDC.
- Synthesis, floorplan at the frozen outline, pad ring with bond pads, power grid, 32 scan chains shared among
  the domains by their flops, placement with the egress registers at their pads, the clock tree balanced on
  global routes with SRAM branches ahead, an egress branch that gives the forwarded clock its lead, global and
  detailed routing, the scripted ECO on the routed database (extracted repairs with a capacitance margin,
  port-register clock branches against sign-off's mean, scan-leg delay cells, antenna diodes and buffers),
  fill cells, final views, the GDS with the kit's seal ring and tiled fill, and the hand-off views
  (`make views`), committed where small and confirmed by sign-off's `rebuilt` check.
- A full `make signoff` from an empty folder at the release commit (run `rebuild`), equal to run `closing` at
  every stage, and the release run on its build.
- The three misses of run `final`: the M2Fil.h density marker, the port skew at `credit_taken_reg` and the
  capacitance at `place4187/X` (run record *Closure of the first full run's misses*, section *Run closing*).
- The project's own checks on the final netlist and database: scan shift of all 32 chains, four-state
  simulation, BIST on all ten macros with an injected fail and the self-test, power by state, gating and SRAM
  enables, and the static drop per rail.

Open:

- **Port skew margin**: `queue_data[3][57]_reg` is 0.456 ns past the clk mean at the slow corner, 44 ps inside
  the limit. The tree stage still balances its own set of port registers on global-route estimates; the ECO
  moves those that sign-off's measure finds more than 0.45 ns late, and leaves this one, whose upper net
  already drives eight loads.
- **Fill time**: the metal fill now takes about 38 minutes of the GDS stage, against about 8 before.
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
| `views/` | the committed hand-off views of run `closing`: LEF, Liberty by corner, SDC by mode, written by `make views` |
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
| `make pinout RUN="..."` | writes `doc/pinout.rst` from the final database and the pad list, and fails where they disagree |
| `make netlist-sims` | scan shift, four-state and all-macro BIST simulations of the final netlist |
| `make power-figures gating-check ir-budget` | idle, quarter and BIST power against full load, gating share, SRAM enables, drop |
| `make signoff` | every stage to GDS and the views, then `signoff run --record` (every check, all modes and corners) and the project's own checks; 5.1 h at 8 threads from an empty folder (run `rebuild`) |
| `make release` | `signoff run --release` on a build that `make signoff` brought up to date, once its record is committed and nothing is pending; 54 min at 8 threads (release 1.0) |

The test command, which CI runs, is:

    bash .ci/run

Every stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.
