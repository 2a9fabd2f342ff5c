# Genet-FMT

Genet-FMT is the record-to-dataset packer of a rugged tape data recorder, built as a full IHP SG13G2 chip at
100 MHz. It takes compressed records from the host-side compression chip on a 32-bit source-synchronous port,
appends a CRC-32C to each record, packs them into 32 KB datasets in eight 1024x64 SRAM banks, logs every record,
filemark and access point in a table staged in two 512x32 macros, and streams each dataset with its table to the
ECC and write-channel chip at 400 MB/s. A 25 MHz register ring carries control, status and memory BIST. The chip
has 94 pads and ten SRAM macros on a die of 2994.72 um square.

![Final layout](doc/images/genet_fmt_routed.png)

*Final layout of release 1.2 (run `rebuild_1_2`): pad ring with bond pads, the ten SRAM macros (blue), the cell
rows shaded by logic density, and the clock nets on Metal4 and Metal5 (red). Drawn by `scripts/chip_image.py`
from the final DEF.*

## Status

Genet-FMT is **signed off** as release 1.2 at commit 72e674e. Releases 1.0 (commit 18b0583) and 1.1 (commit
393cc9b) stay signed off as they were. Release 1.2 mends five faults of release 1.1 in the RTL, with a test for
each in the bench, and lays the chip out again with the flow, constraints, outline and targets of release 1.1:

- the credit sampled on the 33rd edge after the restart marker is counted, as specified;
- the egress credit count holds at 255 instead of wrapping;
- a span may enter a half that egress is still sending, so egress sends one word a cycle across dataset
  boundaries at every record length, not only at multiples of 4;
- a ring read in flight at a core reset is answered busy or with its value, never with 0;
- a ring write still pending at a core reset has no effect after it.

Run record *Release 1.2* gives each fault's cause, mend and test, and the runs.

The figures of release 1.2 come from run `rebuild_1_2`, a clean clone with `build/` linked to an empty folder,
in which `make signoff THREADS=8` ran at commit 55dd762 and built every stage, the views and the sign-off run.
The views it compared were committed from an earlier build of the same commit's flow and RTL in the project's
checkout (run `trial_1_2`), whose databases equal those of `rebuild_1_2` by SHA-256 from placement to the final
DEF. It ended

    SIGNOFF PASS genet_fmt: 30 passed; not applicable: frozen, levels, faults, record

with `lock` compared and every own check passing beside it. `make release THREADS=8` then ran `signoff run --release` on the same build
at commit 72e674e, which adds the record of `make signoff`, with nothing in `signoff/pending`, from 14:30 to
14:51 on 2026-12-23 (the DRC check, the kit's main deck and density, 1,292 s):

    SIGNOFF PASS genet_fmt: 31 passed; not applicable: frozen, levels, faults

The commits after 72e674e change only documents and the run table.

An earlier release is rebuilt by checking out its commit, linking `build/` to an empty folder, and running
`make signoff THREADS=8` and then `make release THREADS=8` (run records *Release 1.0* and *Release 1.1*).

- **RTL**: frozen at commit 16add48 for releases 1.0 and 1.1 (run record *RTL freeze and outline*); release
  1.2 changes `egress_port`, `packer_control`, `unpacker`, `registers` and `genet_core` (commit bed4a51).
- **Outline**: a core of 2284.32 x 2283.12 um and a die of 2994.72 um square, as in release 1.0.
- Timing is sign-off's, per mode and corner, with extracted parasitics and 5% derates. Power is measured with
  the final SPEF for both releases.

| target | specification | release 1.2 (run `rebuild_1_2`) | release 1.1 (run `rebuild_1_1`) | source |
|---|---|---|---|---|
| clock | 100 MHz (ring 25 MHz), func, shift and bist, slow and fast corners | setup met, worst +0.291 ns (`ingress_credit` output, func and bist, slow), +6.000 ns in shift; hold met, worst +0.085 ns (`g_bank[1].data_q[61]_reg` to the bank 1 macro, fast, every mode) | setup +0.549 ns, hold +0.078 ns | `signoff run`, slack |
| port budgets | 4.5 ns in, 5.0 ns out, from the clock pin; 16 ns on the ring | met in every mode and corner | met | slack |
| clock tree | port registers within 0.5 ns of the mean, clock pin slew at most 150 ps (typical) | port skew 0.218 ns on clk (`credit_taken_reg`, slow), 0.101 ns on ingress_clk, 0.118 ns on ring_clk; 0.244 ns on clk in shift (limit 1.5); clock pin slew 50.4 ps; mean arrival 3.505 ns on clk, 2.628 on ingress_clk, 2.053 on ring_clk (slow); `clock_skew_ns` 2.221 ns | port skew 0.235 ns; 1.356 ns in shift; clk mean 3.468 ns; `clock_skew_ns` 2.093 ns | clocks |
| egress rate | 400 MB/s with records of 64 bytes or more | 400.00 MB/s, the lowest of 64-byte records (`workload`), 65-byte and random 64 to 2000-byte records (`rates`), with no idle cycle between datasets | 400.00 MB/s at 64 bytes; 399.54 and 399.77 MB/s at 65 and random lengths, measured on its RTL after release | bench |
| packer rate | LANES x 100 MHz | 800 MB/s | the same | bench |
| size | about 29,000 instances | 23,930 standard cells without fill (4,451 flops, 482 delay cells, 600 diodes, 1,017 tie cells), 10 macros, 94 pads; 496,801 um2 | 23,824 cells; 494,830 um2 | final database, size |
| hold delay cells | at most 1,000, at most 100 on shift links | 488 hold cells: 81 on shift links, 112 on scan input pads, 151 on SRAM inputs, 55 on ingress inputs, 24 on crossings, 65 other | 475: 72 on shift links | `make hold-cells` |
| core utilization | 52% at the outline | 53% routed | 53% | final database |
| full-load power | at least 5% below release 1.0 (29.243 mW with SPEF) | 25.257 mW standard-cell power, 13.6% below | 25.322 mW | `scripts/power_figures` |
| idle power | at most 15% of full load | 13.9% (3.515 of 25.257 mW) | 14.4% | `scripts/power_figures` |
| quarter-load power | at most 40% of full load | 36.5% (11.610 of 31.818 mW core power) | 37.0% | as above |
| BIST power | no more than full load | 75.6% (24.052 mW) | 75.6% | as above |
| flops behind a clock gate | at least 95% | 97.1% (4,321 of 4,451, 140 gates) | 97.1% | `scripts/gating_check` |
| SRAM enables | only on accessed cycles | no enabled cycle without an access on any of the ten macros | the same | `scripts/gating_check` |
| scan | 32 chains, each shifts | 32 chains shift in and out in shift mode: 22 of clk (141 to 142 flops), 8 of ingress_clk (147 to 148), 2 of ring_clk (77) | the same | `scripts/scan_shift_sim`, final netlist |
| BIST | all ten macros pass in a final-netlist simulation | all ten pass in 184,326 core cycles; a fail injected on mask bits 5 and 8 is reported | the same | `scripts/bist_netlist_sim`, final netlist |
| static IR drop | at most 1.6% per rail | sign-off 0.144% on VDD (1.73 mV) and 0.129% on VSS (1.54 mV), fed at the supply pads; own estimate 0.31% on VDD (3.77 mV) and 0.57% on VSS (6.81 mV) at 31.80 mW | sign-off 0.140% and 0.136% | `signoff run`, ir; `scripts/ir_budget` |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.4% and 98.3%; 26 of 30 and 17 of 20 | 99.4% and 98.3%; 27 of 30 and 16 of 20 | coverage, mutants |
| DRC | clean | no marker: the kit's 863 rules and density (2,378 s) | no marker | drc |
| LVS | clean | 25 of 25 items; 199,183 instances, 24,036 nets and 86 ports compared | 25 of 25 | lvs |
| antenna, electrical | clean; Liberty's slew, capacitance and fanout | no net over the rule; every pin within its limits at every corner | the same | antenna, electrical |
| hand-off views | equal to the built ones | 7 of 7 equal | 7 of 7 | rebuilt |

Closed:

- Specification (*Genet-FMT plan*, *Genet-FMT interface*, *Genet-FMT integration notes*), the *Design review*
  table with the review of the release 1.2 change, the Python reference model and its hand-worked cases.
- RTL of every unit, with the five faults above mended. The self-checking testbench (12 runs), with a test
  for each fault, the rate run at unaligned lengths, and coverage and mutants at their bars.
- Constraints for `func`, `shift` and `bist` with port budgets from the clock pins, and the flow SDC.
- The full flow to GDS and hand-off views.
- Releases 1.0, 1.1 and 1.2, each with a full `make signoff` from an empty folder and a release run.
- The project's own checks on the final netlist and database: scan shift of all 32 chains, four-state
  simulation, BIST on all ten macros with an injected fail and the self-test, power by state, gating and SRAM
  enables, and the static drop per rail.

Open:

- **Bench reference**: the bench's reference cannot settle a truncated record whose entry lies in the next half
  (*Design review*, R18). The chip's output in that case was checked once in a probe simulation outside the bench, and no bench run
  reaches it.
- **LANES 4**: the rate and the whole bench were run with LANES 4 by hand, outside the bench and sign-off.
- **Mutant survivors**: 0, 2, 26 and 29 of the draw over all modules and 95, 102 and 105 of the control draw
  stand, at the bar of 26 of 30. Survivors 0, 26 and 29 change clock-gate enables only, and 2 a register that
  the priming after a core reset overwrites; no test was written for them.
- **Ring port comment**: the comment above `request_address` in `ring_port` says a request pending at a ring
  reset still completes in the core. A ring reset within one `clk` cycle after the request is raised may stop
  it, as *Genet-FMT interface* states in its Resets table. The comment waits for the next RTL change.
- **Clock spread**: `clock_skew_ns` is 2.221 ns at sign-off (slow), against 2.093 ns in release 1.1. Its ends
  were not read for release 1.2.
- **Not analysed or not made**: capture-mode timing and test patterns, power in scan shift, the IOVDD and
  IOVSS currents and simultaneous switching of the outputs (*Genet-FMT integration notes*, section *Limits
  and open items*).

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
| `views/` | the committed hand-off views of release 1.2 (run `trial_1_2`, equal to `rebuild_1_2`): LEF, Liberty by corner, SDC by mode, written by `make views` |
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
| `make signoff` | every stage to GDS and the views, then `signoff run --record` (every check, all modes and corners) and the project's own checks; about 1 h 45 min at 8 threads from an empty folder (runs `rebuild_1_1` and `rebuild_1_2`) |
| `make release` | `signoff run --release` on a build that `make signoff` brought up to date, once its record is committed and nothing is pending; 22 min at 8 threads (release 1.1) |

The test command, which CI runs, is:

    bash .ci/run

Every stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.
