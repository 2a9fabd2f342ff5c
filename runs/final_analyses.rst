Final analyses on run closing
=============================

Beside sign-off, the final run record needs power in the four states of the specification, static drop per
rail with each supply pad's current, clock gating and the SRAM enables, and the BIST of the ten macros in a
simulation of the final netlist. This record gives them for run ``closing``, the closing run (run record
*Closure of the first full run's misses*, section *Run closing*), and every figure in it is from that run unless
run ``final`` or ``close`` is named.

The scripts ran as ``make netlist-sims power-figures gating-check ir-budget THREADS=8`` at commit cfb9c23,
beside ``signoff run --release``, on the final database and netlist of the run (``build/pnr/6_final.odb`` and
``6_final.v``, written by the ECO of commit 00c2afd and equal to what commit a83b74e writes). Sign-off's own
figures are from the same run's ``build/signoff/release``. The script changes and the checks seen to fail
below were made on run ``close``, whose figures this record first gave. Run ``rebuild`` (run record
*Release 1.0*) ran the same targets inside ``make signoff`` at commit 18b0583, on databases equal to these,
and printed the same figures.

Script changes
--------------

- ``scripts/power_figures`` prints for each state its window (clk cycles, start and end time and length, from
  the testbench's ``WINDOW`` lines) and the corner and parasitics beside the split into standard cells, macros
  and pads. The length of each window must agree with the duration of its activity file within half a clock.
- ``scripts/ir_budget`` prints for each rail the worst pin with its location and nearest macro, each supply
  pad's current at full load and at 1.25 times, and the drop at both loads. It now keeps the pads' current out
  of the grid (section *Pad current in the estimate of run close*). ``scripts/grid_report.py`` reads the
  solver's voltage and current files for it.
- ``scripts/signoff_ir_summary`` (``make signoff-ir-summary``) prints the same figures from the files of the
  sign-off ir check without computing the drop again.

Commands
--------

Each command ran in the project's folder with ``build/`` on a folder of its own, at most 4 threads at a time.

.. list-table::
   :header-rows: 1

   * - command
     - what it runs
     - time
   * - ``make ir-budget``
     - ``scripts/power_figures`` (netlist simulation of four windows, power per state), then ``scripts/ir_budget``
     - 3 min 52 s, about 9 min where the simulation is built first
   * - ``scripts/signoff_ir_summary /var/cache/genet-close/signoff/full``
     - reads the files of the sign-off ir check (``make signoff-ir-summary`` reads ``build/signoff/full``)
     - 3 s
   * - ``make gating-check``
     - flops behind a clock gate on the database, SRAM enables in the workload and bist runs of the netlist
     - 5 min 40 s
   * - ``make bist-sim``
     - BIST of all ten macros in a Verilator simulation of the final netlist, without and with injection
     - 33 s
   * - ``scripts/bist_netlist_sim build/pnr/6_final.v --self-test``
     - the same on a copy with the BIST data input of bank 2 tied low
     - 32 s

On run ``closing`` the same commands are ``make ir-budget gating-check bist-sim`` (within ``make netlist-sims
power-figures gating-check ir-budget``), ``scripts/signoff_ir_summary build/signoff/release`` and
``scripts/bist_netlist_sim build/pnr/6_final.v --self-test``.

Power by state
--------------

The figures of this section carry no wire parasitics: the script extracted them in its session, and the timer
never read them (run record *Power and area recovery after release 1.0*). The figures of release 1.1 are in run
record *Release 1.1*.

Power is OpenSTA's at the typical corner (``typ_1p20V_25C``, I/O cells ``typ_1p2V_3p3V_25C``) with
parasitics extracted in the session with the kit's OpenRCX rules and propagated clocks. Activity is that of
the final netlist in Verilator over one window of a testbench run, taken as the difference of two runs of one
seed, one stopped where the window opens and one where it closes. The window of each state is read back from
the testbench's ``WINDOW`` lines, and its length must agree with the duration of its activity file. Every pin
of the design (91,227) was annotated in each state.

.. list-table::
   :header-rows: 1

   * - state
     - window in clk cycles of 10 ns (time), length
     - standard cells
     - macros
     - pads
     - core
   * - idle (ring polling, link up)
     - 90 to 4,090 (0.90 to 40.90 us), 40.00 us
     - 2.655 mW
     - 0.007 mW
     - 4.292 mW
     - 2.662 mW
   * - quarter load (one fill period of a half)
     - 8,417 to 39,101 (84.17 to 391.01 us), 306.84 us
     - 9.477 mW
     - 0.925 mW
     - 13.633 mW
     - 10.402 mW
   * - full load (second to third dataset start)
     - 16,119 to 24,311 (161.19 to 243.11 us), 81.92 us
     - 22.221 mW
     - 6.561 mW
     - 35.727 mW
     - 28.782 mW
   * - BIST (March test of bank 7)
     - 1,085 to 21,567 (10.85 to 215.67 us), 204.82 us
     - 8.325 mW
     - 14.972 mW
     - 4.167 mW
     - 23.297 mW

The script's verdicts::

    PASS idle standard-cell power: 2.655 mW, 11.9% of full-load standard-cell power 22.221 mW (limit 15%)
    PASS quarter-load core power: 10.402 mW, 36.1% of full-load core power 28.782 mW (limit 40%)
    PASS bist core power: 23.297 mW, 80.9% of full-load core power 28.782 mW (limit 100%)

Each window is the one of run ``close``, since the bench and its seed did not change. Sign-off's power check
gives 50.65 mW at full load (26.43 mW of it in the pads) over the whole workload run of 584 us, where our full-load window is one dataset period.

Static drop
-----------

Both figures are static solutions with ideal sources and without the pads' own current. Each is solved once
at full-load core power. A static solution is linear in the cell currents, so at 1.25 times full load every
drop and every source current is 1.25 times the figure at full load, and the limit of 2% of 1.2 V at that load
(24 mV) is 1.6% (19.2 mV) at full load. The figures at 1.25 times in the tables are scaled, not solved.

Sign-off's ir check solved each rail at 24.20 mW with one source on each supply pad's bond pad pin on
TopMetal2. ``scripts/signoff_ir_summary`` reads its ``report.json``, the solver logs and the voltage and
current files of ``ir/``, and it fails unless the worst pin of the voltage file is the point that the check
reported and the source currents add up to the cells' current within 2%::

    VDD: pass 0.1615 % (at most 1.6), 1.94 mV at clock_local11940 (1283.48, 1137.33) (report.json)
    IR VDD sources 20.187 mA in all, cells draw 20.167 mA (24.20 mW at 1.2 V)
    VSS: pass 0.164 % (at most 1.6), 1.97 mV at clkbuf_1_1_0_core_clk (1706.16, 1851.81) (report.json)
    IR VSS sources 20.184 mA in all, cells draw 20.167 mA (24.20 mW at 1.2 V)

Our estimate (``scripts/ir_budget``) solves each rail at 28.80 mW (28.782 mW, the core power of the full-load
window of run ``closing``), with two sources for each supply pad, on the core ring's links next to it where they
cross the pad row.

.. list-table::
   :header-rows: 1

   * - rail and analysis
     - drop at full load
     - drop at 1.25 times
     - worst point
   * - VDD, sign-off
     - 1.938 mV (0.161%)
     - 2.422 mV (0.202%)
     - (1283.48, 1137.33) um, ``clock_local11940``, 13 um below bank 6
   * - VDD, estimate
     - 3.92 mV (0.33%)
     - 4.90 mV (0.41%)
     - (1133.74, 911.47) um, ``clock_stage_clk__28048_12975``, 220 um from bank 4, the nearest macro
   * - VSS, sign-off
     - 1.968 mV (0.164%)
     - 2.460 mV (0.205%)
     - (1706.16, 1851.81) um, ``clkbuf_1_1_0_core_clk``, 8 um above bank 3
   * - VSS, estimate
     - 3.66 mV (0.30%)
     - 4.58 mV (0.38%)
     - (1706.16, 1851.81) um, ``clkbuf_1_1_0_core_clk``, 8 um above bank 3

The banks are ``u_core.u_buffer_banks.u_bank_N.u_macro``. Both rails meet the specification's limit with
margin in both analyses. The pads of IOVDD and IOVSS (``u_pad_iovdd_east``, ``u_pad_iovdd_west``,
``u_pad_iovss_east``, ``u_pad_iovss_west``) feed the pad ring only and are on neither rail, and sign-off does not
analyse those nets.

Supply pad currents
-------------------

The solver reports no current per source. We take it from its per-resistor currents (``-enable_em``), which
have no sign. For our estimate, a source is the set of TopMetal2 nodes inside its box. Those nodes are the
highest (VDD) or lowest (VSS) potential of the grid, so every resistor that leaves them carries current away,
and the sum of the currents over those resistors is the source's current. Sign-off's solver leaves out the
resistors into its pin nodes, so for sign-off we sum the current that crosses the edge of each pin box on any
layer, which is right where no wire runs through the box. In both cases the sources must add up to the cells'
current within 2%, which they do (23.985 mA on each rail against 24.000 mA for the estimate of run ``closing``).

.. list-table::
   :header-rows: 1

   * - pad
     - sign-off, 1.0 times
     - sign-off, 1.25 times
     - estimate, 1.0 times
     - estimate, 1.25 times
   * - ``u_pad_vdd_west``
     - 5.088 mA
     - 6.360 mA
     - 4.440 mA
     - 5.550 mA
   * - ``u_pad_vdd_south``
     - 5.700 mA
     - 7.125 mA
     - 8.655 mA
     - 10.819 mA
   * - ``u_pad_vdd_east``
     - 4.638 mA
     - 5.797 mA
     - 4.209 mA
     - 5.261 mA
   * - ``u_pad_vdd_north``
     - 4.761 mA
     - 5.951 mA
     - 6.682 mA
     - 8.353 mA
   * - ``u_pad_vss_west``
     - 6.504 mA
     - 8.130 mA
     - 7.390 mA
     - 9.238 mA
   * - ``u_pad_vss_south``
     - 4.626 mA
     - 5.782 mA
     - 5.649 mA
     - 7.061 mA
   * - ``u_pad_vss_east``
     - 5.208 mA
     - 6.510 mA
     - 6.011 mA
     - 7.514 mA
   * - ``u_pad_vss_north``
     - 3.846 mA
     - 4.807 mA
     - 4.935 mA
     - 6.169 mA

The two analyses share the current unevenly in different ways, because sign-off feeds each pad at its bond pad
and we feed the links beside it, at 24.20 against 28.80 mW.

Pad current in the estimate of run close
----------------------------------------

The first sum of our source currents came to 53.4 mA on each rail against 23.7 mA drawn by the cells. The
difference (29.8 mA) is the pads' power at full load (35.73 mW) at 1.2 V. ``scripts/ir_budget`` meant to leave
the pads out with ``set_pdnsim_inst_power -power 0.0``, but the solver adds that power to the power that STA
gives the cell rather than replacing it, and the pads' share still went into the grid at the pad row. The
estimate of run ``close``'s own ``make signoff`` carried this error. The script now also makes the pads' pins
idle (``set_power_activity -density 0``), which leaves 31.5 nW of pad leakage, and it stops if the pads still
show more than 1 uW. Core power in the solve is unchanged (28.397 mW).

.. list-table::
   :header-rows: 1

   * - estimate, full load
     - ``close`` as run
     - ``close``, pads idle
   * - power in the grid
     - 64.12 mW (28.40 reported)
     - 28.40 mW
   * - VDD, worst drop
     - 4.79 mV (0.40%)
     - 4.48 mV (0.37%)
   * - VSS, worst drop
     - 4.55 mV (0.38%)
     - 3.64 mV (0.30%)

Gating and BIST
---------------

``make gating-check`` on the final database and netlist::

    PASS flops behind a clock gate: 4317 of 4447 (97.1%, limit 95%), 138 gates in use
    PASS no SRAM enabled on a cycle it isn't accessed: enabled cycles without access 0, over 10 macros

The 130 flops without a gate are clocked straight from the clk (84), ingress_clk (36) and ring_clk (10) ports.
Each macro's enables were traced at every clock edge of the testbench's workload and bist runs of the netlist:

.. list-table::
   :header-rows: 1

   * - macro
     - A_MEN cycles
     - A_BIST_MEN cycles
     - enabled without access
   * - bank 0
     - 6,679
     - 20,480
     - 0
   * - bank 1
     - 6,324
     - 0
     - 0
   * - bank 2
     - 6,325
     - 0
     - 0
   * - bank 3
     - 6,128
     - 0
     - 0
   * - bank 4
     - 4,312
     - 0
     - 0
   * - bank 5
     - 4,216
     - 20,480
     - 0
   * - bank 6
     - 4,217
     - 0
     - 0
   * - bank 7
     - 4,083
     - 20,480
     - 0
   * - table a
     - 2,752
     - 10,240
     - 0
   * - table b
     - 1,824
     - 20,480
     - 0

The testbench's bist run tests banks 0, 5 and 7 and both tables, so the BIST enables of the other five banks
are seen only in the BIST simulation below.

``make bist-sim`` runs the BIST of all ten macros (``BIST_CONTROL.MASK`` 3ff) in a Verilator simulation of the
final netlist, once as it is and once with a fail injected on mask bits 5 and 8 (``INJECT`` 120)::

    PASS BIST with mask 3ff: result 80000000, DONE set, FAIL 000, 184326 core cycles
    PASS BIST with mask 3ff and inject 120: result 80000120, DONE set, FAIL 120, 184326 core cycles
    bist_netlist_sim: 5 passed, 0 failed in 56 s

On run ``closing``, its self-test ties ``A_BIST_DIN`` of bank 2 low in a copy of the netlist and passes only when bank 2 alone fails::

    FAIL BIST with mask 3ff: result 80000004, expected DONE and FAIL 000, 184326 core cycles
    FAIL BIST with mask 3ff and inject 120: result 80000124, expected DONE and FAIL 120, 184326 core cycles
    PASS on the tied copy the run without injection reports BIST_RESULT 80000004, DONE with FAIL of bank 2 alone
    bist_netlist_sim: 4 passed, 0 failed in 63 s

Gating, the enable counts and the BIST results of run ``closing`` equal those of runs ``final`` and ``close``.

Checks seen to fail
-------------------

Each script was run once on a bad input:

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - printed
   * - ``scripts/power_figures``
     - ``POWER_ACTIVITY`` on a folder whose ``workload.saif`` is the idle window
     - ``power_figures: the activity of run workload lasts 40000000 ps, its window 161190.0 to 243110.0 ns``
       and FAIL for the three targets, exit 1
   * - ``scripts/ir_budget``
     - ``IR_ACTIVITY`` on a folder whose ``workload.saif`` is cut to 5,000,000 of 13,655,547 bytes
     - ``[ERROR STA-0169]`` in the log, ``ir_budget: OpenROAD failed`` and FAIL for both rails, exit 1
   * - ``scripts/signoff_ir_summary``
     - a copy of the sign-off folder whose ``VDD.voltage.csv`` is cut to 6,000,000 bytes
     - ``build/selftest/signoff_cut/ir/VDD.voltage.csv line 109831 is cut short`` and FAIL for both rails,
       exit 1
   * - ``scripts/signoff_ir_summary``
     - no sign-off folder (``build/signoff/full`` of this build)
     - ``cannot read build/signoff/full/report.json: No such file or directory``, exit 1
   * - ``scripts/grid_report.py``
     - the solver files of the estimate with the pads still in the grid (before the change above)
     - ``the source currents of VDD add up to 53.436 mA, not the 23.667 mA drawn``, exit 1, and the same for
       VSS (53.437 mA)

What was not run or not checked
-------------------------------

- Neither analysis was solved at 1.25 times full load. Those figures are scaled, which is exact for a static
  solution with ideal sources.
- Dynamic drop, the IOVDD and IOVSS rings and the pads' own current were not analysed.
- Power is at the typical corner only. The activity comes from a simulation without cell delays, so glitch
  power is left out. The flow's ``6_final.spef`` was not read, since the scripts extract in the session.
- The split of current among the pads in the sign-off figures rests on no wire running through a bond pad's
  box, which the total supports but does not prove.
- The window check of ``scripts/power_figures`` catches an activity file of another window but not one cut
  short. A cut file fails in ``read_saif`` or in the annotation check. ``scripts/ir_budget`` reads the
  full-load file that ``scripts/power_figures`` wrote and has no annotation check of its own.
- A sign-off voltage file cut at the end of a line is caught only if it loses the reported worst point.
