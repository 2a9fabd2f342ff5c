Release 1.1
===========

Release 1.1 of Genet-FMT is commit 393cc9b. It has the RTL, testbench, outline, constraints and targets of release 1.0 (commit
18b0583). What changed is the back end:

- clock gates copied where their registers lie far apart, a trunk chain to each root gate, and smaller tree
  buffers with fewer balancing stages (run record *Power and area recovery after release 1.0*);
- scan chains stitched again in clock order after the tree;
- tie cells shared among nearby loads (run record *Tie sharing at placement*);
- an SRAM lead of 1.1 ns;
- an ECO with a finishing pass;
- a faster metal fill.

The power of release 1.0 by class, which set the order of this work, is in run record *Power and area recovery
after release 1.0*.

Runs
----

The runs went at 8 threads. Runs ``recovery`` and ``rebuild_1_1`` built every stage from an empty build folder; the two trials restarted from the stage that changed.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - result
   * - ``recovery``
     - commit c7976a2: the chains walked from their latest clock
     - sign-off failed only ``clocks`` and ``rebuilt``. The head of chain 10 sat 0.613 ns past the clk mean
       (limit 0.5). The committed views were still those of release 1.0. DRC (863 rules and density) and LVS
       passed.
   * - ``window_trial``
     - the flow of commit c7976a2 with the chains beginning at their latest clock within 0.12 ns of the mean
       (not committed)
     - ``signoff run --only timing,crossings`` failed slack. Hold missed by 0.017 ns at the head of chain 30,
       which lay across the die from its scan input. Output setup at ``egress_data[28]`` missed by 0.052 ns.
   * - ``finishing_trial``
     - the flow of commit 230a859 in the project's checkout. The ECO's first pass ran with the ``eco.tcl`` of
       commit c7976a2, which differs from it in report names and diode names only (no name clashed in that
       pass). The finishing pass ran by hand with the committed script.
     - ``signoff run --only timing,crossings`` passed. Setup +0.549 ns, hold +0.078 ns.
   * - ``rebuild_1_1``
     - a clean clone with ``build/`` linked to an empty folder. ``make views THREADS=8`` ran at commit
       2937eb1 and moved to dea3f94 before the ECO began; the move changes only ``flow/eco.tcl``. Then
       ``make signoff THREADS=8`` ran at commit 230a859 on the same build.
     - ``SIGNOFF PASS genet_fmt: 30 passed; not applicable: frozen, levels, faults, record``, with ``lock``
       compared, the views equal to the committed ones (``rebuilt`` 7 of 7) and every own check passing beside
       it. The sign-off run went from 01:39 to 02:19 on 2026-12-23, DRC 2,410 s of it.

The databases of ``rebuild_1_1`` equal those of ``finishing_trial`` byte for byte, by SHA-256, from
``3_place.odb`` through ``6_final.odb`` and ``6_final.def``, and so do the LEF and Liberty views of every
corner and the slow-corner SPEF view. ``6_final.spef`` differs in its header. The stages of ``rebuild_1_1``
took 70 minutes from 00:14 on 2026-12-23, beside other runs on the same machine:

- synthesis, floorplan and placement: 3.5 minutes;
- clock tree: 9 minutes;
- routing: 28 minutes;
- the two ECO passes: 16 and 10.5 minutes;
- the final stage, GDS and views: 3 minutes.

The release run
---------------

Commit 393cc9b adds the record that ``make signoff`` of ``rebuild_1_1`` wrote (``runs/signoff.csv``). At that
commit, in the same clone and on the same build, ``make release THREADS=8`` ran ``signoff run
signoff/genet_fmt.toml --release -j 8 --out build/signoff/release`` with nothing in ``signoff/pending``, from
02:37 to 02:59 on 2026-12-23. Every stage and the views were up to date by their stamps, so it started with
sign-off. It compared the record (17 of 17 items) and ran the kit's main deck and density with no marker
(1,359 s). The kit's extra rules are left out of a release run above 10,000 cells; ``make signoff`` ran them.
Its verdict::

    SIGNOFF PASS genet_fmt: 31 passed; not applicable: frozen, levels, faults

The commits after 393cc9b change only documents, the layout picture, the generated pinout table with the
header text of its generator, and the run table. None of them is read by sign-off or by a stage of the flow.

Release 1.0 and 1.1 side by side
--------------------------------

Release 1.0's figures come from run ``rebuild`` at commit 18b0583, as recorded in run record *Release 1.0*.
Its power figures were measured again with the final SPEF (run record *Power and area recovery after release
1.0*). Its delay cells by class come from run ``final`` (run record *Closure of the first full run's
misses*), which has the same count of ``sg13g2_dlygate4sd3_1`` cells as ``rebuild``, 2,135. Release 1.1's
figures come from run ``rebuild_1_1``: sign-off's and the own checks' from its ``make signoff``. The cells
(``6_final_cells.rpt``) and hold cells (``make hold-cells``) were read from the final database of
``finishing_trial``, which equals that of ``rebuild_1_1``. The power classes come from ``scripts/power_classes``
on the build of ``rebuild_1_1``, and the tree stage's figures from its ``4_cts_clock.rpt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - standard cells without fill (final database)
     - 29,630
     - 23,824
   * - standard-cell area
     - 586,470 um2
     - 494,830 um2
   * - flops
     - 4,447
     - 4,447
   * - hold delay cells, total (``make hold-cells``)
     - 2,142 (2,135 ``sg13g2_dlygate4sd3_1``)
     - 475 (469 ``sg13g2_dlygate4sd3_1``, 6 ``sg13g2_buf_16``)
   * - on shift links
     - 1,262
     - 72
   * - on scan input pads
     - 160
     - 120
   * - on SRAM inputs
     - 426
     - 104
   * - on ingress inputs
     - 51
     - 37
   * - on crossings
     - 34
     - 26
   * - other
     - 209
     - 116
   * - tie cells
     - 4,341
     - 1,020
   * - antenna diodes
     - 638
     - 574
   * - balancing stages (tree stage)
     - 1,020
     - 371 (328 below the gates, as ``scripts/power_classes`` counts them)
   * - clock buffers and stages in all (``scripts/power_classes``, clock network without gates and dummy loads)
     - 2,921
     - 2,215
   * - ``sg13g2_buf_16`` in the design
     - 1,304 in the clock network
     - 70
   * - clk mean insertion (sign-off, slow)
     - 4.311 ns
     - 3.468 ns
   * - ingress_clk mean insertion (sign-off, slow)
     - not recorded (2.655 ns at the tree stage)
     - 2.423 ns
   * - ring_clk mean insertion (sign-off, slow)
     - not recorded (2.258 ns at the tree stage)
     - 2.128 ns
   * - ``clock_skew_ns`` (sign-off)
     - 2.549 ns
     - 2.093 ns
   * - port skew, func and bist (slow; limit 0.5 ns, 1.2 ns on ring_clk)
     - clk 0.456 ns, ingress_clk 0.135 ns
     - clk 0.235 ns (``pad_data[4]_reg``, early), ingress_clk 0.191 ns, ring_clk 0.105 ns
   * - port skew, shift (slow; limit 1.5 ns)
     - not recorded
     - clk 1.356 ns (``stage_valid[3]_reg``, early), ingress_clk 0.191 ns, ring_clk 0.105 ns
   * - clock pin slew (typical; limit 150 ps)
     - 50.5 ps
     - 53.4 ps
   * - worst setup, func and bist (slow)
     - +0.290 ns
     - +0.549 ns (``ingress_credit`` output)
   * - worst setup, shift (slow)
     - not recorded
     - +5.964 ns
   * - worst hold, every mode (fast)
     - +0.071 ns
     - +0.078 ns (``ingress_data[0]`` to ``capture_data[0]_reg/D``)
   * - full-load standard-cell power (``scripts/power_figures``, final SPEF)
     - 29.243 mW (22.221 mW as released, without wires)
     - 25.322 mW (-13.4%)
   * - idle standard-cell power
     - 3.383 mW, 11.6%
     - 3.647 mW, 14.4% (limit 15%)
   * - quarter-load core power
     - 13.215 of 35.804 mW, 36.9%
     - 11.797 of 31.883 mW, 37.0% (limit 40%)
   * - BIST core power
     - 25.896 mW, 72.3%
     - 24.118 mW, 75.6% (limit 100%)
   * - own static drop, VDD and VSS (``scripts/ir_budget``, final SPEF)
     - 4.77 and 6.88 mV
     - 4.11 and 4.57 mV
   * - sign-off power, workload (typical)
     - 50.65 mW
     - 47.89 mW
   * - sign-off static drop, VDD and VSS
     - 0.161% and 0.164%
     - 0.140% and 0.136%
   * - routed wire length (sign-off)
     - 3.645 m
     - 3.578 m
   * - DRC (``make signoff``, the kit's 863 rules and density)
     - no marker, 5,808 s
     - no marker, 2,410 s
   * - LVS
     - 25 of 25
     - 25 of 25; 199,083 instances, 23,956 nets and 86 ports compared

The issue's saving target is 5% below release 1.0's full load. This record compares both releases measured the
same way, with the final SPEF, which gives 13.4%. Against release 1.0's figure as released, without wires
(22.221 mW), release 1.1's 25.322 mW measured with wires is higher. The two figures are not comparable.

Power by class
--------------

``scripts/power_classes`` on the final database and SPEF of each release, with the recorded activity windows
of ``scripts/power_figures`` (typical corner):

.. list-table::
   :header-rows: 1

   * - class (release 1.1 names; release 1.0's in brackets)
     - 1.0 cells
     - 1.0 full load (mW)
     - 1.0 idle (mW)
     - 1.1 cells
     - 1.1 full load (mW)
     - 1.1 idle (mW)
     - 1.1 BIST (mW)
   * - clock trunk buffers (pad to root gates)
     - 16
     - 0.281
     - 0.281
     - 74
     - 0.907
     - 0.907
     - 0.907
   * - root clock gates
     - 9
     - 0.036
     - 0.014
     - 12
     - 0.050
     - 0.018
     -
   * - inferred clock gates
     - 129
     - 0.284
     - 0.007
     - 131
     - 0.272
     - 0.006
     -
   * - balancing stages
     - 1,020
     - 1.620
     - 0.242
     - 328
     - 0.589
     - 0.158
     -
   * - clock tree buffers (below the gates, not leaves)
     - 695
     - 5.879
     - 1.505
     - 656
     - 3.933
     - 1.327
     -
   * - clock leaf buffers
     - 1,190
     - 4.397
     - 0.698
     - 1,157
     - 3.057
     - 0.593
     -
   * - clock dummy loads
     - 502
     - 0.040
     - 0.005
     - 509
     - 0.036
     - 0.005
     -
   * - **clock network**
     - 3,561
     - 12.537
     - 2.752
     - 2,867
     - 8.845
     - 3.013
     - 6.524
   * - flip-flops
     - 4,447
     - 9.330
     - 0.621
     - 4,447
     - 9.388
     - 0.621
     - 1.665
   * - hold delay cells
     - 2,142
     - 0.774
     - 0.002
     - 475
     - 0.438
     - 0.002
     - 0.001
   * - other buffers
     - 3,985
     - 3.975
     - 0.003
     - 3,925
     - 4.023
     - 0.005
     - 0.915
   * - tie cells
     - 4,341
     - 0.000
     - 0.000
     - 1,020
     - 0.000
     - 0.000
     - 0.000
   * - combinational logic
     - 10,516
     - 2.627
     - 0.005
     - 10,516
     - 2.628
     - 0.005
     - 0.041
   * - **standard cells**
     -
     - 29.243
     - 3.383
     -
     - 25.322
     - 3.647
     - 9.146

Each run's classes add up to the standard-cell total within 0.01%, with every cell classified and every
standard-cell driver carrying parasitics. The quarter-load total of release 1.1 is 10.872 mW of standard cells.

The full load falls by 3.921 mW, 13.4%. Of that, 3.692 mW comes from the clock network: 1.946 mW in the tree
buffers, 1.340 mW in the leaves and 1.031 mW in the balancing stages. A further 0.336 mW comes from the hold
delay cells. The idle power rises by 0.264 mW. The trunk chains and the shared delay ahead of the early root
gates (74 cells, 0.907 mW) lie ahead of every gate, so they toggle in idle too. Below the gates, the same
delay sat in balancing stages that stop when their gate closes. Idle is 14.4% of the new full load, inside the
15% limit with 0.15 mW to spare. Moving that delay back below the gates would trade idle margin for
balancing stages, and was not tried.

Clock tree
----------

The tree stage is that of run ``tree_trial`` (run record *Power and area recovery after release 1.0*, section
*Clock tree*), with an SRAM lead of 1.1 ns. At the tree stage of ``rebuild_1_1`` (global-route estimates, slow
corner), the clk registers average 3.512 ns from the clock pad input, with a spread of 0.667 ns (3.311 to
3.978). ingress_clk averages 2.329 ns and ring_clk 2.196 ns. No branch is left out of its domain's target.
Balancing takes 371 stages, against 1,020 in release 1.0. The tree stage holds the port registers within
-0.095 to +0.167 ns of the clk mean (74 registers), -0.110 to +0.268 ns on ingress_clk (46) and -0.102 to
+0.108 ns on ring_clk (7), moving 24 of them.

At sign-off (slow corner, func), the clk registers arrive from 2.110 ns to 3.976 ns. The early end is ten
egress control registers (``write_pointer``, ``read_pointer``, ``stage_valid[3]`` and others) on the branch
that gives the forwarded clock its lead. The late end is eleven registers of the ungated branch after 3.8 ns,
the latest ``written_odd[4]_reg``. Sign-off gives ``clock_skew_ns`` as 2.093 ns without a breakdown, and this
record does not derive its make-up further than these spreads. The egress lead branch also sets the shift-mode
port skew of 1.356 ns at ``stage_valid[3]_reg``, which is 0.144 ns inside that mode's 1.5 ns limit.

Scan chains in clock order
--------------------------

The placement stitches each chain by location. In release 1.0 the links then ran between branches whose clocks
differed by up to a nanosecond, and hold repair hung 1,262 delay cells on them (run ``final``). The tree stage
now walks each chain again once the tree is built (``flow/scan_order.tcl``). Each chain keeps its flops, its
scan input and its scan output, so the chain lengths stay those of release 1.0:

- 22 chains of clk, 141 to 142 flops;
- 8 of ingress_clk, 147 to 148;
- 2 of ring_clk, 77.

The walk picks the next flop from those whose fast clock lies within 0.03 ns of the latest clock still left in
the chain. Among those it takes the nearest, counting each ns of estimated hold slack under the route stage's
0.1 ns margin as 20 mm of wire. The estimate takes the clock arrivals below the common clock point of the two
flops, with sign-off's derates (0.95 on the launch, 1.05 on the capture), and 0.12 ns for the flop's clock to
Q less its SCD hold time at the fast corner.

A chain's first flop captures from its scan input pad, so sign-off counts it among the port registers of its
domain. Run ``recovery`` began each chain at its latest clock. Its head of chain 10, on the latest register of
the ungated clk branch, sat 0.613 ns past the clk mean at the slow corner. Run ``window_trial`` began at the
latest clock within 0.12 ns of the mean, and the head of chain 30 then lay across the die from its scan input.
The repair buffers of that long leg left its hold 0.017 ns short at sign-off. Each chain now begins at its flop
nearest the scan input among those whose slow clock lies within 0.12 ns of the mean of all registers of the
domain. At the tree stage of ``rebuild_1_1`` the 32 heads lie from -0.110 to +0.097 ns of their domain's mean
(``4_cts_scan_heads.rpt``).

Only the link from the first flop to the latest clock of the chain may run into a later clock, once in each
chain, and hold repair pads it. No other link runs into a clock more than 0.03 ns later, so no lockup latch
was needed.

In run ``window_trial``, the link from ``pad_data[28]_reg`` to ``pad_data[22]_reg`` put 195 fF on the
register's output. The output of an egress pad register also drives its pad, and ``egress_data[28]`` missed
its output setup by 0.052 ns. A flop whose output also drives an output pad, directly or through a scan
output mux, now reaches its scan link through a ``sg13g2_buf_1`` of its own beside it. There are 32 such links.

Figures of ``rebuild_1_1``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - scan link wire, estimated
     - 104 mm by place, 202 mm in clock order
     - ``4_cts_scan_order.rpt``
   * - shift links under 0.1 ns of hold slack at the tree stage
     - 75 of 4,415 (105 under 0.1 ns with the 32 chain heads)
     - ``4_cts_scan_links.rpt``
   * - delay cells on shift links, final
     - 72 (1,262 in release 1.0)
     - ``make hold-cells``
   * - delay cells on scan input pads, final
     - 120 (160)
     - ``make hold-cells``
   * - lockup latches
     - none
     -
   * - scan shift simulation
     - 32 of 32 chains shift in and out (37 checks passed)
     - ``scripts/scan_shift_sim``, final netlist

The ECO gives each scan leg delay cells until its hold slack, judged on the routed database, reaches 0.25 ns.
The margin was 0.10 ns. In the first ECO with the chains in clock order, on the flow of commit 580f9f4, the
ECO's own slew repair sized up the driver of the long tail leg to ``egress_data[1]``. The leg had 0.106 ns of
slack before the stage and -0.040 ns after it, and the stage stopped (FLW-0075).

The ECO's finishing pass
------------------------

The ECO judges its repairs on the extracted parasitics of its input, and then reroutes what it changed. In
run ``window_trial`` the antenna round after rerouting put four diodes on the clock net
``clknet_3_5_0_core_clk_regs``, which runs 1.3 mm to the leaf of ``written_odd[4]_reg``. The new routes
left that register's hold 0.155 ns short at sign-off (fast corner), and left ``place5850/X`` at 606.4 fF
against a limit of 600. The ECO now runs twice on each build (``Makefile``, ``ECO_INPUT`` and ``ECO_NAME``).
The second pass starts from the first one's result and judges it extracted.

In ``rebuild_1_1`` the passes gave:

.. list-table::
   :header-rows: 1

   * - pass
     - before, extracted (setup slow, hold fast)
     - after
     - cells added
   * - first (``5_eco_first_*.rpt``)
     - -0.317 and -0.125 ns
     - +0.296 and -0.169 ns
     - 61 delay cells (35 on scan legs), 51 buffers, 63 diodes; 42 resized
   * - finishing (``5_eco_*.rpt``)
     - +0.296 and -0.169 ns
     - +0.317 and +0.049 ns
     - 7 delay cells, 10 buffers, 3 diodes; 2 resized

The flow's slacks leave out the egress ports and take both corners in one session. Sign-off's own figures are
in the table above.

SRAM lead
---------

The SRAM branches lead their bank's registers so that the macros' input hold needs few delay cells. In release
1.0 the lead was 1.0 ns, and 426 delay cells sat on SRAM inputs (run ``final``). At a lead of 1.0 ns on the new
tree (run ``lead_trial``: the flow of commit 580f9f4 with a lead of 1.0 ns, up to global route), the SRAM input
report of the tree stage left 268 of the 576 ``A_DIN`` pins under the route stage's 0.1 ns hold margin (worst
-0.037 ns). Global-route repair then put 554 hold cells in the design, 257 of them on ``A_DIN``. The worst
setup slack into an SRAM input was 3.596 ns.

The report showed no pin group with more lead than it needs. ``A_DIN`` was short, and ``A_ADDR`` and ``A_BM``
share its clock pin. So the lead was raised to 1.1 ns rather than trimmed. The clk target of 3.80 ns is set by a
register branch, and the latest SRAM branch arrives at 2.69 ns before balancing, so the larger lead costs no
insertion. At the tree stage of ``rebuild_1_1``:

- 100 ``A_DIN`` pins are under the margin (worst +0.036 ns);
- the worst setup slack into an SRAM input is 3.420 ns on ``A_DIN`` (1.413 ns on ``A_BIST_DIN``);
- the SRAM clock pins lead their bank by 1.03 to 1.27 ns at the slow corner and by 0.37 to 0.48 ns at the fast
  corner.

The final database has 104 delay cells on SRAM inputs, against 426.

Metal fill
----------

``scripts/fill_gds.py`` fills each layer group in a worker of its own. It fills large polygons window by
window, and it gathers the shapes outside the SRAMs without walking the SRAMs' hierarchy. On the sealed GDS of
run ``recovery`` on this machine:

- the fill of commit 6d210db took 16 min 6 s;
- the new fill took 49 s;
- ``scripts/gds_compare.py`` found no difference on any of the 58 layers (XOR, 13.8 s).

DRC of run ``recovery`` (the kit's 863 rules and density) found no marker, in 2,635 s. The GDS stage of
``rebuild_1_1`` took about a minute and a half.

Open
----

- **Idle margin**: idle power is 14.4% of full load, 0.15 mW inside the 15% limit, because the trunk chains and
  the shared delay ahead of the early root gates toggle in idle (section *Power by class*).
- **Flow slack against sign-off**: the ECO's own slacks time both corners in one session and leave out the
  egress ports. The finishing pass ended at +0.049 ns of fast hold by its own measure, and sign-off measured
  +0.078 ns.
- **Clock spread**: the clk registers still spread over 1.87 ns at sign-off (slow), most of it in the egress
  lead branch and the ungated branch.
- **Not analysed or not made**, as in release 1.0: capture-mode timing and test patterns, power in scan shift,
  the IOVDD and IOVSS currents and simultaneous switching of the outputs.
