Release 1.0
===========

Release 1.0 of Genet-FMT is commit 18b0583. From a clean checkout of that commit, with ``build/`` linked to an
empty folder, ``make signoff THREADS=8`` built every stage, the GDS and the views, and ended SIGNOFF PASS with
the project's own checks passing beside it (run ``rebuild``). ``make release THREADS=8`` then ran the release
bars on the same build with nothing in ``signoff/pending``, and also ended SIGNOFF PASS. Every database of run
``rebuild`` equals that of run ``closing`` (run record *Closure of the first full run's misses*, section *Run
closing*), so the figures below are those of both runs.

Commit 18b0583 differs from commit cfb9c23, where the release run of run ``closing`` went, only in
documents, the layout picture and the generated pinout table. None of them is read by sign-off or by a stage
of the flow.

Run rebuild
-----------

The run started at 23:23 on 2026-12-21 in the project's own checkout at commit 18b0583, with a clean tree and
``build/`` linked to a new, empty folder under ``/var/cache``. Each stage's output was compared by SHA-256 with
that of run ``closing`` as it was written.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - output against run ``closing``
   * - synthesis
     - 23:23:40
     - 22 s
     - ``genet_fmt.v`` equal
   * - floorplan, power grid, placement
     - 23:28:09
     - 4 min
     - ``1_floorplan.odb``, ``2_power_grid.odb``, ``3_place.odb`` equal
   * - clock tree
     - 23:43:58
     - 16 min
     - ``4_cts.odb`` equal
   * - routing
     - 01:19:10
     - 95 min
     - ``5_route.odb`` equal
   * - ECO
     - 02:11:10
     - 52 min
     - ``5_eco.odb`` equal
   * - final stage
     - 02:12:44
     - 2 min
     - ``6_final.odb`` and ``6_final.def`` equal
   * - GDS
     - 02:52:08
     - 39 min
     - equal except the dates in the 393 library and structure headers (3,144 bytes)
   * - views
     - 02:53:41
     - 2 min
     - every view equal, the GDS as above
   * - sign-off and own checks
     - 04:30:39
     - 97 min
     - see below

``make signoff`` ran ``signoff run signoff/genet_fmt.toml --record -j 8 --out build/signoff/full``. Its
verdict::

    SIGNOFF PASS genet_fmt: 30 passed; not applicable: frozen, levels, faults, record

This run is no release run, so its DRC check ran the kit's extra rules as well::

    PASS  drc          3 of 3 items passed, 5808 s
    deck | ran 863 KLayout rules, density; markers in .../signoff/full/drc

The record check is not compared in a run that writes the record. The run wrote its 15 figures to
``runs/signoff.csv``, and the file came out equal to the committed record of run ``closing``, so the commit
carries it unchanged and the record check of the release run compared it (17 of 17 items).

The whole run took 5 h 7 min, from 23:23 on 2026-12-21 to 04:31 on 2026-12-22.

Beside it, ``make netlist-sims power-figures gating-check ir-budget`` ran the project's own checks on the
final netlist and database of the run. Each passed with the figures of run ``closing``: 32 of 32 chains
shift, 12 of 12 four-state checks, BIST passes on all ten macros with the injected fail reported, idle 11.9%,
quarter load 36.1%, BIST 80.9%, gating 97.1% with no SRAM enabled without an access, and own drop estimates of
3.92 mV on VDD and 3.66 mV on VSS (run record *Final analyses on run closing*).

The release runs
----------------

``make release THREADS=8`` ran ``signoff run signoff/genet_fmt.toml --release -j 8 --out
build/signoff/release`` at commit 18b0583 on the build of run ``rebuild``, from 03:11 to 04:05 (54 minutes, the DRC check 3,217 s of it) on
2026-12-22, beside the DRC check of ``make signoff``. Every stage and the views were up to date by their
stamps, so it started with sign-off. Its verdict::

    SIGNOFF PASS genet_fmt: 31 passed; not applicable: frozen, levels, faults

The first release run went at commit cfb9c23 on the build of run ``closing``, from 20:18 to 21:16 on
2026-12-21, with the same verdict::

    SIGNOFF PASS genet_fmt: 31 passed; not applicable: frozen, levels, faults

Figures
-------

Every figure of the README's targets table, with the check or script that gave it. Each is from run
``rebuild`` (``make signoff`` and the release run at commit 18b0583) and equals that of run ``closing``, whose
record at commit 106bb51 first gave them.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - source
   * - setup slack, worst
     - +0.290 ns (func and bist, slow; ``ingress_data[29]`` to ``capture_data[29]_reg/D``)
     - slack
   * - hold slack, worst
     - +0.071 ns (fast, every mode; ``g_bank[7].data_q[46]_reg`` to bank 7's ``A_DIN[46]``)
     - slack
   * - removal and recovery, worst
     - removal +0.332 ns (fast), recovery +1.417 ns (slow)
     - slack
   * - root gate enables
     - setup +1.349 ns (slow), hold +0.497 ns (fast)
     - slack (timing files)
   * - egress outputs (34)
     - setup worst +0.926 ns (``egress_data[31]``, slow), hold worst +0.132 ns (``egress_first``, fast)
     - output_setup, output_hold
   * - scan outputs in shift
     - hold worst +0.236 ns (``egress_data[18]``, fast), all 32 met
     - output_hold in shift
   * - ``ingress_credit``
     - setup +0.434 ns (slow)
     - output_setup
   * - port skew
     - 0.456 ns at ``queue_data[3][57]_reg`` (clk, slow, at most 0.5); 0.135 ns on ingress_clk
     - clocks
   * - clock pin slew
     - 50.5 ps (typical, at most 150)
     - clocks
   * - electrical
     - no pin over; worst capacitance 275.7 fF at ``place5258/X`` (at most 300), slow
     - electrical
   * - egress and packer rates
     - 400 MB/s and 800 MB/s
     - bench
   * - size
     - 29,630 standard cells without fill (4,447 flops, 2,135 delay cells, 638 diodes, 4,341 tie cells), 10 macros, 94 pads; 586,470 um2 of standard cells, 54.8% of the core
     - placement, final database
   * - power, sign-off
     - 50.65 mW on the workload run (26.43 mW in the pads), typical corner
     - power
   * - static IR drop, sign-off
     - VDD 0.161% (1.938 mV), VSS 0.164% (1.968 mV) at 24.20 mW
     - ir, ``scripts/signoff_ir_summary``
   * - static IR drop, own estimate
     - VDD 0.33% (3.92 mV), VSS 0.30% (3.66 mV) at 28.80 mW
     - ``scripts/ir_budget``
   * - idle, quarter and BIST power
     - 11.9% of full-load standard-cell power; 36.1% and 80.9% of full-load core power
     - ``scripts/power_figures``
   * - gating
     - 97.1% of flops behind a gate (4,317 of 4,447, 138 gates); no SRAM enabled without an access
     - ``scripts/gating_check``
   * - scan
     - 32 chains shift: 22 of clk (141 to 142), 8 of ingress_clk (147 to 148), 2 of ring_clk (77)
     - ``scripts/scan_shift_sim``
   * - BIST
     - all ten macros pass in 184,326 core cycles; the injected fail and the self-test are reported
     - ``scripts/bist_netlist_sim``
   * - coverage
     - 99.4% of lines, 98.3% of branches
     - coverage
   * - mutants
     - 27 of 30 (90%), 16 of 20 in control logic (80%)
     - mutants
   * - DRC
     - 863 rules and density, no marker (``make signoff``, 5,808 s); the main and density decks in the release run, no marker (3,217 s)
     - drc
   * - LVS
     - 25 of 25 items, 199,875 instances, 29,698 nets and 86 ports compared
     - lvs
   * - antenna
     - no net over the rule
     - antenna
   * - hand-off views
     - 7 of 7 equal to the built ones; every view read back, SDC views within 0.07 ns of sign-off
     - rebuilt, ``make views-readback``

Hand-off views
--------------

The committed views (``views/``) are those of commit eaba5b7, and the ``rebuilt`` check of both runs at
18b0583 found them equal to the built ones (7 of 7). The views that are not committed (``make views-record``)::

    genet_fmt.gds                      275239230 bytes  sha256 8cb130892ed2cbf1b7ee7267d82008bcda2a81611d4a108a5d59c8ec14fc2579
    genet_fmt_slow_1p08V_125C.spef      34905923 bytes  sha256 fbe5645761c5ad63d03d316d9e6185c299a495d406405d045f63a49efba736ac
    genet_fmt_typ_1p20V_25C.spef        34905920 bytes  sha256 31ebafa69d1e5875a0bb83c47add48f0e692dbb5fa7f729ce8484b36c1199155
    genet_fmt_fast_1p32V_m40C.spef      34905923 bytes  sha256 b4ee76ba09deca2ffccc5b9edbc03d0c8a3130de0983f9eb00546878c2d7a162

The SPEF files are those of run ``closing``. Its GDS (sha256
cdb2ed9f1d9724e96c0e0a56dc99daf96f35f635f0cb57a8a7cd59e2106e6bb6) differs from that of run ``rebuild`` in
3,144 bytes, every one inside the date fields of the 393 library and structure headers, which KLayout writes
from the clock. ``make views-readback`` read every view of run ``rebuild`` back and set its slacks beside the
report of its ``make signoff``: ``READBACK PASS``, the SDC views within 0.067 ns of sign-off in every mode and
corner (section *Read-back* of *Genet-FMT hand-off views*).

What the release leaves open
----------------------------

- ``queue_data[3][57]_reg`` is 0.456 ns past the clk mean at the slow corner, 44 ps inside the port skew limit.
- The metal fill takes about 38 of the GDS stage's 39 minutes.
- Not analysed or not made: capture-mode timing and test patterns, power in scan shift, the IOVDD and IOVSS
  currents and simultaneous switching of the outputs. Mutant survivors 1, 28, 31, 95, 102, 105 and 111 stand,
  at the bar.
