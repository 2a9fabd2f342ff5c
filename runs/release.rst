Release 1.0
===========

Release 1.0 of Genet-FMT is commit cfb9c23: the database of run ``closing`` (run record *Closure of
the first full run's misses*, section *Run closing*), its hand-off views in ``views/``, its sign-off record in
``runs/signoff.csv`` and an empty ``signoff/pending``.

The release run
---------------

``make release THREADS=8`` ran ``signoff run signoff/genet_fmt.toml --release -j 8 --out build/signoff/release``
in the project's own checkout at commit cfb9c23, on the build folder of run ``closing``, from 20:18 to
21:16 on 2026-12-21 (58 minutes; the DRC check ran 3,451 s of it beside the other checks). Every stage and the views
were up to date by their stamps, so the run started with sign-off. Its verdict::

    SIGNOFF PASS genet_fmt: 31 passed; not applicable: frozen, levels, faults

Beside it, ``make netlist-sims power-figures gating-check ir-budget THREADS=8`` ran the project's own checks on
the same final netlist and database, and ``scripts/bist_netlist_sim build/pnr/6_final.v --self-test`` the BIST
self-test; each passed (run record *Final analyses on run closing*).

Commits between the record and the release commit change only documents, the layout picture and the
generated pinout table; none of them is read by sign-off or by a stage of the flow.

Figures
-------

Every figure of the README's targets table, with the check or script that gave it. Timing, clocks and
electrical are from ``signoff run --record --only`` at commit 106bb51 on the same database, whose figures are
those of ``runs/signoff.csv``; the release run gave the same slack figures (``setup_slack_ns`` and
``hold_slack_ns`` compared by its ``record`` check).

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
     - no marker in the main and density decks (3,451 s); ``signoff run --only drc`` with the extra rules: 863 rules and density, no marker (5,658 s)
     - drc; ``signoff run --only drc``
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

The committed views (``views/``) are those of commit eaba5b7, and the release run's ``rebuilt`` check found
them equal to the built ones (7 of 7). The views that are not committed (``make views-record``)::

    genet_fmt.gds                      275239230 bytes  sha256 cdb2ed9f1d9724e96c0e0a56dc99daf96f35f635f0cb57a8a7cd59e2106e6bb6
    genet_fmt_slow_1p08V_125C.spef      34905923 bytes  sha256 fbe5645761c5ad63d03d316d9e6185c299a495d406405d045f63a49efba736ac
    genet_fmt_typ_1p20V_25C.spef        34905920 bytes  sha256 31ebafa69d1e5875a0bb83c47add48f0e692dbb5fa7f729ce8484b36c1199155
    genet_fmt_fast_1p32V_m40C.spef      34905923 bytes  sha256 b4ee76ba09deca2ffccc5b9edbc03d0c8a3130de0983f9eb00546878c2d7a162

Every view read back (``make views-readback``, section *Read-back* of *Genet-FMT hand-off views*).

What the release leaves open
----------------------------

- The release run left the kit's extra rules out, as the sign-off command does for a release above 10,000
  cells. ``signoff run --only drc`` at commit d224d53 ran them with every other deck on the released GDS, from 21:18 to 23:00: 863 rules and the density deck, no marker in any, in 5,658 s. That run is no release run, and its figures are not in the record.
- No run went from an empty folder to sign-off at the release commit. Synthesis to routing are those of run
  ``final`` at commit 187937c, whose scripts did not change since; the ECO of commit a83b74e, run again on that
  route database, wrote a database equal byte for byte to the signed-off one.
- ``make signoff`` with ``signoff run --record`` over every check did not run at the release commit: the
  record came from ``signoff run --record --only`` on the twelve checks that give its figures, and every check
  ran in the release run.
- ``queue_data[3][57]_reg`` is 0.456 ns past the clk mean at the slow corner, 44 ps inside the port skew limit.
- Not analysed or not made: capture-mode timing and test patterns, power in scan shift, the IOVDD and IOVSS
  currents and simultaneous switching of the outputs. Mutant survivors 1, 28, 31, 95, 102, 105 and 111 stand,
  at the bar.
