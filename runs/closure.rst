Closure of the first full run's misses
======================================

Run ``release`` (run record *First full sign-off run*) ended SIGNOFF FAIL with antenna, drc, slack, clocks,
electrical and record failing. This record takes each class in turn: the cause found in the reports, the
change, and the figures of run ``close``, a full ``make signoff THREADS=8`` in the project's own checkout,
started at commit 45ec5f7 with ``build/`` linked to an empty folder and an empty home folder, and finished at
commit 6a325b1 after three stops in the route stage. The section *How run close ran* at the end gives each
stop and which stage ran at which commit.

The section *Run final* gives the run ``final``, which carries the fixes for what ``close`` left open, and its
figures beside those of ``close`` for each class. The section *Run closing* at the end gives the closing run,
``closing``, which fixes the three misses of ``final`` from its route database on and was released as 1.0.

Timing figures are sign-off's, per mode and corner with extracted parasitics and 5% derates, unless a stage
report is named.

Root gate enables
-----------------

Run ``release`` missed setup by 0.336 ns at four root gate enables in func and bist at the slow corner::

    Startpoint: u_core.u_reset_core.u_sync_release.stage[1]_reg
    Endpoint: u_core.u_gate_registers.u_cell (rising clock gating-check end-point clocked by clk)

Every root gate took ``~core_reset_n`` into its enable, so that it stays open in reset. That net reaches each
of the 4,400 flops of the core domain, and its buffer tree reached the gates at about 11 ns, while the gate's
clock pin sits at the top of the tree (1.3 ns) and the launching flop at its end (3.6 ns). Each gate now takes
its reset term from a register of its own (``reset_done``, reset by the domain's reset, set on the first edge
after it), which synthesis keeps apart. The gate stays open for one edge more after reset than before. The
bench (16 of 16), coverage (99.4% of lines, 98.3% of branches) and mutants (27 of 30, 16 of 20) passed on the
changed RTL (commit e3d53ab).

.. list-table::
   :header-rows: 1

   * - check (func and bist, slow)
     - ``release``
     - ``close``
   * - setup at ``u_gate_registers.u_cell`` (gating check)
     - -0.336 ns
     - +1.139 ns
   * - worst setup of the mode
     - -0.336 ns
     - +0.265 ns

Egress outputs
--------------

``egress_first`` missed its output setup by 0.110 ns in ``release``. Its register fed both the pad and the
egress gate's enable, so the placer put it between the two, 1.4 ns of wire and a buffer from its pad, behind a
gated leaf whose last wire took 0.84 ns. Every egress output now leaves a pad register that drives nothing
else (the gated copies ``sent_valid`` and ``sent_first`` serve the enable). The 34 pad registers run on the
ungated clock, with their enable muxes kept in synthesis, and an RTL assertion (``quiet_when_gated``) shows
that the gate is never closed while ``send`` or ``marker_pending`` is high, so they hold what the gated
registers held. After global placement each pad register, and the scan mux in front of a data pad, is placed
at its pad. The tree gets an egress branch: a tap beside the ``egress_clk`` pad takes the forwarded clock's
place on the tree and drives the pad through one buffer and the pad registers through five, in pad order.

At sign-off every egress output met setup, the worst +0.536 ns at ``egress_data[28]`` (north edge,
farthest from the tap, slow). Hold was met at 33 of the 34 outputs and missed by 0.014 ns at ``egress_first``
in every mode at the fast corner::

    fail output_hold/func/fast_1p32V_m40C: -0.014237 ns (at least 0), u_core.u_egress_port.pad_first_reg/Q to
    egress_first; 1 of 37 endpoints miss

The path report shows why the branch alone does not hold it. The 16 mA pad into 2 pF takes 1.209 ns to rise
at the fast corner and 0.867 ns to fall, so the forwarded clock's rising edge leaves the pad 0.34 ns later
than a falling data bit through the same pad, which the register's clock-to-output (0.137 ns) and the leaf of
the pad register (0.2 ns behind the forwarded clock's leaf) did not cover in full. The previous tree gave the
forwarded clock 0.2 ns of lead for this reason, and the egress branch dropped it. The fix is to take the
forwarded clock's leaf two stages above the tap, about 0.25 ns ahead, which leaves about +0.29 ns of setup at
``egress_data[28]``. It was not run.

.. list-table::
   :header-rows: 1

   * - egress outputs
     - ``release``
     - ``close``
   * - worst output setup, slow
     - -0.110 ns (``egress_first``)
     - +0.536 ns (``egress_data[28]``)
   * - worst output hold, fast
     - met
     - -0.014 ns (``egress_first``), then +0.005 ns (``egress_valid``)

Reset removal and hold
----------------------

The ECO stage's session on the routed database of ``release`` traced each miss to its clocks (commit
1b5ebb7 and the stage's first run):

- ``dataset_count[6]_reg/SCD`` and ``g_bank[1].read_q[5]_reg/SCD`` (-0.065 ns) take a scan input that counts
  from the ingress_clk pin and are clocked 1.62 ns down the clk tree behind a root gate and an inferred gate.
- ``capture_valid_reg/D`` (-0.018 ns) is clocked 1.11 ns down the ingress tree, and its input path gave 1.02 ns.
- The gate ``_27560_`` (-0.004 ns) is clocked at 0.70 ns on the same input path, and its enable leaves that
  path before the second delay cell.
- The removal miss at ``bist_state[0]`` (-0.261 ns) is launched by the core reset synchronizer on the ungated
  branch at 1.40 ns and captured behind the packer gate and a slow leaf at 2.44 ns. The two share only the pad
  buffer.

Each is a leaf that the tree stage clocked later than it judged (section *Clock tree*), against a launch that
counts from a pin or from an early branch. The tree is now balanced on global routes, and the ECO repairs
what is left on extracted parasitics. In ``close`` the ECO started from setup +0.422 ns and hold -0.492 ns
(slow) and -0.533 ns (fast) on extracted parasitics and ended with hold +0.139 ns and +0.007 ns, with
163 delay cells (28 of them on scan legs) and no endpoint left to its own delay cells.

.. list-table::
   :header-rows: 1

   * - fast corner, func
     - ``release``
     - ``close``
   * - hold, clk
     - -0.065 ns
     - +0.042 ns
   * - hold, ingress_clk
     - -0.018 ns
     - +0.107 ns
   * - hold, ring_clk
     - met
     - +0.116 ns
   * - removal
     - -0.261 ns
     - +0.092 ns

Scan outputs in shift mode
--------------------------

The scan outputs of the ingress and ring chains missed hold by up to 0.418 ns at the fast corner in shift
mode. In shift mode each chain tail reaches its ``egress_data`` pad through the A1 input of a scan mux, timed
against ``egress_clk``, which leaves the clk tree at its target. The ingress and ring trees end about 1.2 and
1.6 ns earlier, so their tails launch ahead of the forwarded clock. The ECO stage reads the shift constraints
in a session of its own at each corner and puts delay cells on the net into each mux's A1 input only, so the
functional path from A0 is not touched. The flow SDC keeps the hold of the scan legs and drops their setup
against the 5 ns functional budget (the shift budget is 20 ns), which had let repair buffer the pad net that
the functional output shares.

In ``close`` the shift session found 10 legs short of the 0.10 ns margin (the 8 ingress and 2 ring chains)
and put 2 to 4 delay cells on each, 28 in all. Shift-mode hold of the 32 scan outputs at the fast corner, from
the ECO's own session (``5_eco_scan_fast.rpt``), ranged from +0.138 ns (``egress_data[13]``) to +0.821 ns, and
their setup from +27.66 to +28.72 ns against the 20 ns budget. Sign-off's shift mode met hold at every scan
output, the worst +0.175 ns at ``egress_data[13]`` (fast). Its one shift-mode miss is ``egress_first`` (-0.014 ns), the functional output of section *Egress
outputs*.

.. list-table::
   :header-rows: 1

   * - shift, fast
     - ``release``
     - ``close``
   * - scan output hold, worst
     - -0.418 ns (6 outputs)
     - +0.175 ns (all 32 met)

Clock tree
----------

Run ``release`` missed the port skew (0.573 ns against 0.5 at 3 of 60 clk port registers) and the clock pin
slew (188 ps against 150 at 2 pins, typical). The cause of both was found by comparing each register's clock
arrival in the extracted database of ``release`` with the tree stage's estimate:

.. list-table::
   :header-rows: 1

   * - estimate against the extracted arrival (4,575 clock pins, slow corner)
     - mean
     - range
   * - placement estimate of the tree stage
     - 0.86 ns early
     - 0.20 to 2.19 ns early
   * - estimate from global routes of the same database
     - 0.29 ns late
     - 0.04 to 0.89 ns late

The global router takes a clock net that reaches a register pin for a leaf and routes it on the signal
layers. Long-leaf splitting had left the near registers on the net that also carried the wire to a far
group, so up to 2.2 mm of clock wire ran on Metal2 and Metal3 round the macro spine
(``report_wire_length``: 1,058 um on Metal2 and 857 um on Metal3 for one egress leaf). The tree was balanced
on estimates that did not see this. The tree script now:

- moves the registers near a split leaf's driver behind a buffer of their own, so that the long wire runs on
  a clock net on Metal4 and Metal5, and drives the far wire of an inferred gate from a buffer beside it;
- balances the branches on global routes: each branch's offset between global routes and the placement
  estimate is taken once, the rounds run on placement estimates corrected by it, and one last round runs on
  global routes;
- leaves out of the target a branch that lags its domain's median by more than 0.75 ns. Three egress gates
  whose registers lie on both sides of the spine reached 4.85 to 4.93 ns on global routes against about
  2.7 ns for the rest, and balancing every other branch to them set the clk insertion at 4.9 ns and asked
  4.6 ns of hold delay on every scan input;
- moves each register on a port path that lies more than 0.15 ns from its domain's mean: an early one gets
  stage buffers, a late one a buffer of its own on the net above its leaf.

In ``close`` the tree stage left five branches out of the clk target (4.53 to 4.93 ns against a median of
3.49 ns on global routes), balanced the rest with 774 stages (503 in ``release``) and moved 24 port registers.
The SRAM clock pins led their banks by 0.89 to 1.00 ns at the slow corner. ``scripts/hold_cells.tcl`` on the
final database gives the clk registers a mean insertion of 3.90 ns from the clock pad input (slow).

.. list-table::
   :header-rows: 1

   * - clocks check
     - ``release``
     - ``close``
   * - port skew (at most 0.5 ns)
     - 0.573 ns, 3 of 60 clk registers over
     - 0.324 ns, met in every mode and corner
   * - clock pin slew, typical (at most 150 ps)
     - 188 ps at 2 of 4,436 pins
     - 48 ps

The clocks check of ``close`` failed on one item only, the row of ``release`` in ``signoff/pending`` with
nothing under it::

    fail pending/*: nothing fails under the pending row genet_fmt:clocks: remove the row

Electrical
----------

Run ``release`` had 8 slew and 11 capacitance misses at the slow corner. In ``close`` 3 slew and 9
capacitance pins remain::

    fail capacitance/func/slow_1p08V_125C: 9 pins over; worst fanout15426/X 392.5 fF (at most 300), fanout15427/X
    374.4 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 3 pins over; worst ANTENNA_442/A 2.522 ns (at most 2.507)

All nine drivers are ``sg13g2_dlygate4sd3_1`` named ``fanout``: buffers that design repair put on the bank
write data and mask nets, which hold repair at global route then resized into delay cells (9 resized in its
table). A delay cell cannot drive those nets across the spine, and the three slew pins are diodes on the same
nets. The ECO sizes a driver up within its family or buffers it, and a delay cell has no larger size. The fix
is to keep hold repair from resizing buffers (``repair_timing -hold`` on a flow that marks the design repair
buffers, or a delay cell swapped back to a buffer in the ECO). It was not run.

Antenna
-------

Run ``release`` left one net at ratio 272.2 after three repair rounds in the route stage. The ECO now ends
every round with a diode beside each gate pin of a violating net, a buffer in front of a pin that still fails,
and a new route of those nets, and stops with an error if any net is left. In ``close`` the route stage left
1 net (326, 41 and 6 before its rounds), and the ECO's rounds left 19, 3 and then none. Sign-off's antenna
check passed on the layout and failed only on the stale row::

    fail pending/*: nothing fails under the pending row genet_fmt:antenna: remove the row

DRC
---

Run ``release`` had 911 markers in three classes at the pad ring (TV2.b 400, Pad.fR 94 a layer and 112 on
TopMetal2, TM1.b 3). Their fixes (commit f3f4d97, run record *First DRC pass on the routed chip*) ran in a full
run for the first time in ``close``. The DRC-only run of that record had left rule group 0 unfinished, and a
time-out counts as a fail, so ``patience`` is now 6 (the decks took 61 minutes of ``release`` at 4). In
``close`` every deck finished in 69 minutes (4,128 s), rule group 0 last, with no marker in the back-end,
front-end, wells, density or extra decks. The check failed only on the stale row::

    fail pending/*: nothing fails under the pending row genet_fmt:drc: remove the row

.. list-table::
   :header-rows: 1

   * - DRC
     - ``release``
     - ``close``
   * - markers
     - 911 (TV2.b 400, Pad.fR 94 to 112 a layer, TM1.b 3)
     - 0
   * - rule group 0
     - finished (61 min for all decks)
     - finished (69 min for all decks)

Record
------

``make signoff`` runs ``signoff run --record``, so ``runs/signoff.csv`` is written by the same run whose figures
the README quotes. In ``close`` it wrote the 15 figures of this run (``record``: *15 figures were written to runs/signoff.csv,
not compared*), and the README quotes the same run. Setup slack went from -0.336 to +0.265 ns, hold slack from
-0.418 to -0.014 ns, standard-cell area from 560,045 to 581,562 um2 and power from 49.2 to 50.4 mW.

Hold delay cells
----------------

``make hold-cells`` (``scripts/hold_cells.tcl``) classes every hold delay cell of the final database by the
hold path with the least slack through it. It stops on a missing database and on any cell that lies on no
timed hold path, and it was seen to stop on a wrong database path. On run ``release``:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - delay at the slow corner (ns)
   * - ingress inputs
     - 18
     - 12.5
   * - SRAM inputs
     - 302
     - 190.7
   * - crossings
     - 0
     - 0
   * - scan (196 on scan input pads, 606 on shift links)
     - 802
     - 515.7
   * - other (444 into D pins, 263 of them from the banks to the egress port)
     - 448
     - 329.2
   * - total
     - 1,570
     - 1,048.1

The ingress inputs are a small share. 193 cells lie on ingress input paths, but those paths need only 68 ns
of their 128 ns, about 1.9 ns an input, which is the insertion of their capture registers (2.14 ns from the
``ingress_clk`` pad in the extracted database). The rest of the cells on those pads is sized by the scan
paths from the same pads into the clk chains. The tree stage inserted 467 of the cells and the global route
stage 1,103 (``5_route.log`` reports 25 for that stage). Crossings need none, since every crossing has its hold
check removed. The ingress tree was not shortened, because the breakdown does not show the ingress inputs as
a cause. Most cells sat on paths whose clocks the tree stage misjudged (section *Clock tree*).

On the final database of ``close`` (``make hold-cells``): 2,015 hold cells in 1,783 chains, 60 on ingress
inputs (42.9 ns at the slow corner), 405 on SRAM inputs (257.8 ns), 28 on crossings (17.6 ns), 1,332 on scan
paths (136 on scan input pads, 1,196 on shift links) and 190 into other D pins. 61 delay cells under other
names are design repair's buffers and are not classed. The ingress capture registers sit 2.44 ns down their
tree (mean), 1.46 ns ahead of the clk registers. Shift links doubled against ``release`` (606): the chains are
stitched by place, across branches whose clocks now spread over the five branches left out of the target.

Scan chain balance
------------------

Shift time is set by the longest chain. Run ``release`` had 26 chains of clk (119 to 120 flops), 5 of
ingress_clk (235 to 236) and 1 of ring_clk (153). The chains are now shared among the domains so that the
longest is as short as it can be: each domain starts with one chain and each further chain goes to the domain
whose chains are then longest. On the frozen RTL with the changes above (4,447 flops) that gives 22 chains of
clk (141 to 142), 8 of ingress_clk (147 to 148) and 2 of ring_clk (77), so the longest chain is 148 flops
against 236. ``scripts/check_floorplan.tcl`` now fails a share in which a domain could give up a chain without
its chains growing to the longest, and it failed on the placement of ``release`` (``clk could give up a
chain``). The scan shift simulation reads the chains from the flow's chain report.

In ``close`` the scan shift simulation passed 37 of 37 items on the final netlist: 32 chains, 4,447 flops,
clk 22 chains of 141 to 142, ingress_clk 8 of 147 to 148, ring_clk 2 of 77.

Layout picture
--------------

``scripts/chip_image.py`` now draws an 800 px picture from the final DEF with the pad ring and bond pads, the
ten macros filled, the cell rows shaded by the density of logic cells, and the clock nets on Metal4 and Metal5
on top. The README shows it for run ``close``.

How run close ran
-----------------

``make signoff THREADS=8`` started at 04:14 in the project's checkout at commit 45ec5f7, with ``build/`` linked
to an empty folder and an empty home folder. Synthesis to the tree took 13 minutes (the tree 9 of them, most in
global routes). The route stage stopped three times, and each fix was committed before the run
went on, so that each stage ran with committed files:

- Hold repair on global routes rerouted after every delay cell and had not finished after 46 minutes with
  2,053 endpoints. The run was stopped, and hold is now repaired on placement estimates (commit 3ddb6c2).
- The incremental session after that repair crashed in legalization on the new nets
  (``GRouteDbCbk::instItermsDirty``). The design is now routed again as a whole after it (commit 58ac9bb).
- Detailed routing stopped with DRT-0222 on three buffers that drove nothing. The tree stage leaves one where
  it moves a port register a second time. The route stage now removes such buffers (7 in this run), and it was
  resumed by hand from its global routing database with ``ROUTE_FROM=global`` (commit 8733dfe). The tree stage
  itself was not changed, so the next run still makes them.

``make signoff`` then went on from the ECO at commit 6a325b1, whose only other change runs the project's own
checks beside ``signoff run``. The ECO had been changed at commit 1b5ebb7 before the run started. The stamps
show that synthesis, floorplan, placement and the tree were not run again. Global routing with its repairs took
19 minutes, detailed routing with three antenna rounds 46, the ECO 26, the final views and the GDS 12, and
``signoff run`` 70 (69 of them DRC), with the project's own checks beside it minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - figures (slow corner unless named)
   * - placement
     - 52% of the core; scan 22, 8 and 2 chains
   * - clock tree
     - 774 balancing stages, 5 branches left out, 24 port registers moved, SRAM clock pins 0.89 to 1.00 ns ahead
   * - global route, before repair
     - setup -3.418 ns, hold -4.387 ns (fast -2.482 ns), on global routes
   * - global route, after repair
     - 413 buffers from design repair, 1,913 hold cells (placement estimates); setup +0.311 ns, hold -0.749 ns
       (fast -0.877 ns) on global routes; no overflow
   * - detailed route
     - 13,263 violations after the first pass, none after the last; antenna nets 326, 41, 6 and 1
   * - ECO
     - on extracted parasitics, setup +0.422 ns and hold -0.492 ns (fast -0.533 ns) before, hold +0.139 ns
       (fast +0.007 ns) after, with the egress ports left out; 163 delay cells, 53 diodes, 13 buffers, 7 cells
       resized; no routing marker or antenna net; 1,547 s
   * - final
     - 29,555 core cells (4,447 flops, 2,066 delay cells, 977 diodes), 10 macros, 94 pads; 581,562 um2 of
       standard cells, 54.7% of the core with the macros

What went unchecked
-------------------

- The fixes for the two open misses (a lead for the forwarded clock, delay cells kept from replacing design
  repair's buffers) were not run.
- The three stale rows were removed after the run. ``signoff run --only antenna,clocks,slack,electrical`` with
  the new list passed antenna and clocks and left slack and electrical open. The drc check was not run again
  for its row, since every deck of ``close`` was clean.
- The tree stage still leaves buffers without a load where it moves a port register twice; only the route
  stage's clean-up was run.
- The port-register move does not converge in every round: the tree stage's own report left one clk register
  0.80 ns early on its global routes, while sign-off measured a port skew of 0.324 ns.
- No run has started from an empty folder and gone through without a stop since the route stage changed.

Run final
---------

Run ``final`` is the closing run of this record: a full ``make signoff THREADS=8`` in the project's own
checkout, started at 10:09 on 2026-12-21 at commit 187937c with ``build/`` linked to an empty folder and an
empty home folder, on a machine that held no earlier build. It carries the fixes for the two misses that
``close`` left open, and two fixes for faults that earlier attempts at this run met:

- **Forwarded clock lead** (commit 08c5406): the five leaves of the egress pad registers now hang two stages
  below the egress tap (a ``sg13g2_buf_8`` lag from the tap net driving a ``sg13g2_buf_16``, which drives the
  five ``sg13g2_buf_8`` leaves), while the forwarded clock's buffer stays on the tap net. The forwarded clock
  leaves about 0.1 ns ahead of the data at the fast corner and 0.25 ns at the slow one.
- **Long-net drivers after hold repair** (commit 08c5406): after ``repair_timing -hold`` in the route stage,
  each ``sg13g2_buf_*`` that hold repair resized into a delay cell and that drives a net spanning more than
  200 um gets its buffer back, and the delay cell is put on its short input net instead. In ``final`` hold
  repair resized 6 cells and none of them drove such a net (``long-net drivers given their buffers back after
  hold repair: 0``).
- **Unloaded tree buffers** (commit abb52d4): the tree stage removes the buffers that its port-register moves
  leave without a load, after its last timing and before it writes its database. Removing them in the route
  stage had made the route stage's ``repair_design`` stop with EST-0104 after global routing, in the first
  attempt at this run.
- **Delay cells out of the ECO's design repair** (commit c2519ac): with ``sg13g2_buf_1`` and ``_2`` barred, the
  ECO's ``repair_design`` took ``sg13g2_dlygate4sd3_1`` as its fanout buffer. On the scan enable, three of them
  drove 0.15 to 0.25 pF with 1.6 ns of slew, and after the ECO 31 slew and 5 capacitance pins were over
  Liberty's limits (``5_eco_summary.rpt``), against 2 and 2 before it; the flow's own timing showed setup of
  -1.408 ns from ``scan_en`` to the clock gates, a path that every sign-off mode holds constant. Delay cells are
  now barred from the ECO's design and setup repair and allowed again for its hold repair. The run was
  stopped in its GDS step, and the ECO and every later stage ran again at commit c2519ac.
- **Antenna at an SRAM pin** (commit 996c618): the ECO's third antenna round at commit c2519ac found one net
  left, ``net15879`` into bank 7's ``A_DIN[46]``, at a cumulative ratio of 212.85 against 200 on Metal3 and
  213.99 on Metal4. The rounds protected only the gate pins of standard cells, so the round added nothing and
  the stage stopped (``FLW-0074``). An SRAM input pin that breaks the rule now gets a ``sg13g2_buf_8`` at its
  edge, so that the long wire ends on the buffer's gate, and the rounds go on while they have something to add,
  up to six, instead of stopping after three. The ECO and every later stage ran again at commit 996c618.

How run final ran
^^^^^^^^^^^^^^^^^

``make signoff THREADS=8`` started at 10:09 at commit 187937c (commit 187937c adds only ``SIGNOFF_FLAGS`` to the
Makefile's sign-off target, and was made a minute after the start with the same content). Synthesis, the
floorplan, the power grid and placement took 5 minutes, and ``3_place.odb`` was equal byte for byte to the one
that CI built from a clean clone of the same commit at the same time. The tree took 13 minutes, global routing
with its repairs 25, detailed routing with four antenna rounds 80 and the first ECO 51. The run was stopped
in its GDS step at 13:05 for the ECO's fanout buffers, and ``make gds views THREADS=8`` ran the ECO again at
commit c2519ac, which stopped on the SRAM pin's antenna at 14:17 after 70 minutes. ``make gds views
THREADS=8`` then ran the ECO again at commit 996c618, and the final views, the GDS and the hand-off views
after it. The stamps show that synthesis, the floorplan, placement, the tree and the route stage ran once.

.. list-table::
   :header-rows: 1

   * - stage
     - figures (slow corner unless named)
   * - placement
     - 52% of the core; scan 22, 8 and 2 chains
   * - clock tree
     - 951 balancing stages to a target of 4.996 ns, 5 gates left out; 128 port registers, 72 moves, clk port
       registers within -0.162 to +0.146 ns of their mean of 5.173 ns; 26 buffers without loads removed; SRAM clock
       pins 0.95 to 1.40 ns ahead of their registers; clk skew 1.757 ns on global routes
   * - global route, before repair
     - setup -4.043 ns, hold -4.634 ns (fast -2.626 ns), on global routes
   * - global route, after repair
     - 474 buffers and 214 resized from design repair, 2,032 hold cells (placement estimates), none of them
       on a long net; setup +0.246 ns, hold -0.487 ns (fast -0.761 ns) on global routes; no overflow
   * - detailed route
     - 13,975 violations after the first pass, none after the last; antenna nets 205, 24, 2 and 1
   * - ECO (commit 996c618)
     - on extracted parasitics, setup +0.430 ns and hold -0.588 ns (fast -0.573 ns) before, setup +0.226 ns and
       hold +0.201 ns (fast +0.049 ns) after, with the egress ports left out; Liberty's limits: 2 slew and 2
       capacitance pins before, none after; 110 delay cells (34 on scan legs), 36 diodes, 28 ``sg13g2_buf_4`` and
       8 ``sg13g2_buf_8`` (2 of them in front of antenna pins, one at bank 7's ``A_DIN[46]``), 1 cell resized;
       antenna nets 1 before, 14 and 1 in two rounds, none after; no routing marker; 3,620 s
   * - final
     - 29,615 standard cells without fill (4,447 flops, 2,135 delay cells, 624 diodes, 4,341 tie cells),
       10 macros, 94 pads; 586,307 um2 of standard cells, 55% of the core with the macros

Sign-off of run final
^^^^^^^^^^^^^^^^^^^^^

The views of the run were then committed with their ``[[rebuilt]]`` entries (commit 1455664). The first
sign-off at that commit, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, stopped at once with ``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of your own``: the release bars
cannot be applied in the run that writes the record. ``signoff run --record --only
bench,design,size,structure,constrained,exceptions,slack,electrical,clocks,power,routing,placement`` on the
same build (8 minutes) then passed slack in every mode and corner and failed clocks and electrical, one item
each. Both misses went into ``signoff/pending`` with their figures (commit 37b5f0d), and ``make signoff
THREADS=8`` ran at that commit from 15:50 to 17:34 (the DRC check took 6,211 s), with the project's own checks beside
``signoff run --record``. It found every stage and the views up to date by their stamps. Its verdict::

    SIGNOFF FAIL genet_fmt (not signed off): 27 passed; failed: drc; open: clocks, electrical; not applicable: frozen, levels, faults, record

The DRC check found one marker::

    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00) in genet_fmt

.. list-table::
   :header-rows: 1

   * - class
     - ``close``
     - ``final``
   * - setup, worst (slow)
     - +0.265 ns
     - +0.281 ns (``ingress_data[4]`` to ``access_address[0][3]_reg/SCD``, func and bist)
   * - hold, worst (fast)
     - +0.042 ns at registers; output hold -0.014 ns at ``egress_first``
     - +0.074 ns (``ingress_data[7]`` to ``u_sync_request.stage[0]_reg/SCD``, every mode); output hold
       +0.132 ns at ``egress_first``
   * - egress output setup, worst (slow)
     - +0.536 ns
     - +0.926 ns (``egress_data[31]``); hold +0.132 ns (``egress_first``, fast)
   * - removal and recovery, worst
     - +0.092 ns
     - removal +0.292 ns (fast), recovery +1.570 ns (slow)
   * - scan output hold in shift, worst (fast)
     - +0.175 ns
     - +0.235 ns (``egress_data[18]``), all 32 met
   * - port skew, clk (slow)
     - 0.324 ns
     - 0.536 ns at ``credit_taken_reg`` (at most 0.5): open
   * - clock pin slew (typical)
     - 48 ps
     - 50.7 ps
   * - electrical (slow)
     - 3 slew and 9 capacitance pins over
     - 1 capacitance pin over, ``place4187/X`` 600.7 fF (at most 600): open
   * - antenna
     - met
     - met
   * - DRC
     - clean, 69 min
     - 1 marker, M2Fil.h (Metal2 density in one 800 um window), 103 min: open

Egress outputs of run final
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Output setup and hold of all 34 egress outputs in ``func`` at the slow and fast corners, and their hold in
``shift`` at the fast corner (the 32 ``egress_data`` outputs are the scan outputs there), in ns, from the
sign-off run's timing files (``timing/<mode>/<corner>/sta.tsv``, worst path to each output). ``bist`` gives the
same figures as ``func``. The forwarded clock's lead turned the hold miss at ``egress_first`` (-0.014 ns) into
+0.132 ns, and setup at the farthest output, ``egress_data[31]``, is +0.926 ns.

.. list-table::
   :header-rows: 1

   * - output
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
     - shift hold, fast
   * - ``egress_first``
     - +2.871
     - +0.865
     - +3.935
     - +0.132
     - +0.132
   * - ``egress_valid``
     - +2.849
     - +0.867
     - +3.928
     - +0.135
     - +0.135
   * - ``egress_data[0]``
     - +2.371
     - +1.308
     - +3.737
     - +0.309
     - +0.331
   * - ``egress_data[1]``
     - +2.030
     - +1.574
     - +3.641
     - +0.382
     - +0.441
   * - ``egress_data[2]``
     - +2.040
     - +1.578
     - +3.649
     - +0.377
     - +0.515
   * - ``egress_data[3]``
     - +2.129
     - +1.530
     - +3.681
     - +0.362
     - +0.298
   * - ``egress_data[4]``
     - +2.145
     - +1.514
     - +3.682
     - +0.361
     - +0.420
   * - ``egress_data[5]``
     - +1.881
     - +1.725
     - +3.598
     - +0.427
     - +0.654
   * - ``egress_data[6]``
     - +2.343
     - +1.360
     - +3.760
     - +0.291
     - +0.476
   * - ``egress_data[7]``
     - +2.337
     - +1.358
     - +3.757
     - +0.298
     - +0.471
   * - ``egress_data[8]``
     - +2.650
     - +1.118
     - +3.851
     - +0.224
     - +0.566
   * - ``egress_data[9]``
     - +2.384
     - +1.324
     - +3.781
     - +0.277
     - +0.614
   * - ``egress_data[10]``
     - +2.523
     - +1.216
     - +3.817
     - +0.251
     - +0.307
   * - ``egress_data[11]``
     - +1.989
     - +1.630
     - +3.662
     - +0.368
     - +0.435
   * - ``egress_data[12]``
     - +2.071
     - +1.568
     - +3.683
     - +0.354
     - +0.647
   * - ``egress_data[13]``
     - +1.865
     - +1.716
     - +3.629
     - +0.391
     - +0.456
   * - ``egress_data[14]``
     - +2.781
     - +1.002
     - +3.914
     - +0.171
     - +0.398
   * - ``egress_data[15]``
     - +2.725
     - +1.047
     - +3.898
     - +0.182
     - +0.372
   * - ``egress_data[16]``
     - +2.593
     - +1.162
     - +3.865
     - +0.205
     - +0.352
   * - ``egress_data[17]``
     - +2.567
     - +1.181
     - +3.856
     - +0.212
     - +0.277
   * - ``egress_data[18]``
     - +2.577
     - +1.174
     - +3.855
     - +0.214
     - +0.235
   * - ``egress_data[19]``
     - +2.494
     - +1.236
     - +3.830
     - +0.232
     - +0.425
   * - ``egress_data[20]``
     - +2.438
     - +1.271
     - +3.808
     - +0.252
     - +0.435
   * - ``egress_data[21]``
     - +2.634
     - +1.120
     - +3.867
     - +0.207
     - +0.537
   * - ``egress_data[22]``
     - +2.554
     - +1.198
     - +3.808
     - +0.262
     - +0.419
   * - ``egress_data[23]``
     - +1.479
     - +1.939
     - +3.487
     - +0.484
     - +0.533
   * - ``egress_data[24]``
     - +1.848
     - +1.691
     - +3.608
     - +0.401
     - +0.803
   * - ``egress_data[25]``
     - +1.839
     - +1.738
     - +3.610
     - +0.408
     - +0.589
   * - ``egress_data[26]``
     - +1.912
     - +1.569
     - +3.622
     - +0.365
     - +1.025
   * - ``egress_data[27]``
     - +1.650
     - +1.766
     - +3.545
     - +0.422
     - +0.750
   * - ``egress_data[28]``
     - +0.961
     - +2.027
     - +3.308
     - +0.534
     - +0.718
   * - ``egress_data[29]``
     - +1.875
     - +1.776
     - +3.584
     - +0.452
     - +0.763
   * - ``egress_data[30]``
     - +1.699
     - +1.920
     - +3.506
     - +0.517
     - +0.451
   * - ``egress_data[31]``
     - +0.926
     - +2.068
     - +3.272
     - +0.566
     - +0.652

Hold delay cells of run final
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make hold-cells`` on the final database of run ``final``: 2,142 hold cells (2,135 ``sg13g2_dlygate4sd3_1``, 6
``sg13g2_buf_16`` and 1 ``sg13g2_buf_4``) in 1,857 chains, and no delay cell under another name, since the ECO no
longer takes delay cells as buffers.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - delay at the slow corner (ns)
   * - ingress inputs
     - 51
     - 37.2
   * - SRAM inputs
     - 426
     - 272.1
   * - crossings
     - 34
     - 21.0
   * - scan (160 on scan input pads, 1,262 on shift links)
     - 1,422
     - 911.5
   * - other (204 into D pins)
     - 209
     - 136.4
   * - total
     - 2,142
     - 1,378.1

The 36 ingress inputs carry 185 cells (133.1 ns), 134 of them classed as scan by the worst path through them,
against capture registers 2.45 ns down their tree (mean, slow corner). As in run ``close``, the shift links
are the largest class: the chains are stitched by place across branches whose clocks spread.

What went unchecked in run final
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The ECO at commit 996c618 started from the route stage's database of commit 187937c; the route stage's
  script did not change between the two commits, so its stamp held. A run from an empty folder at commit
  996c618 would run the same stages with the same scripts, and was not run.
- The flow's own final report (``6_final_slack.rpt``) times all corners in one session, where the forwarded
  clock's latency is the flow SDC's stand-in of 3.0 ns. It shows hold misses at ``egress_credit`` (-1.338 ns,
  slow) and at the egress outputs (-0.116 ns, fast) that sign-off, one corner a session with the real
  latency, does not report. Only sign-off's figures are quoted here.
- The cause of the M2Fil.h marker was not traced: neither the Metal2 use of the routed database in that window
  nor the fill shapes that ``scripts/fill_gds.py`` put there were measured.
- ``signoff run --release`` was not run, since three items are open.

Run closing
-----------

Run ``closing`` takes the three misses of run ``final`` at their causes, from the route stage's database of
run ``final`` on: the ECO, the final stage, the GDS, the views and sign-off ran again, and nothing before the
ECO changed. It ran in the project's own checkout on the build folder of run ``final``.

- **Capacitance** (commit 00c2afd): ``place4187/X`` had 600.7 fF against 600 in sign-off, while the ECO's own
  count passed it. Both read the same extraction (the net's total is 0.533846 pF, scaled by 1.12 at the slow
  corner, in the ECO's SPEF and in sign-off's); the ECO reads the kit's newer Liberty and sign-off the
  platform's, and its check had no margin. The ECO now also sizes up each driver whose extracted load lies
  within 5% of its Liberty limit, from ``report_check_types -max_capacitance -max_count 200 -verbose``, and
  stops if that report names no pin.
- **Port skew** (commits 00c2afd and a83b74e): sign-off measures each register on a port path against the
  mean clock arrival of all the clock's registers, midway between early and late (the helper that the SDC
  sources). The record of run ``final`` had named the wrong cause: the 56 clk port registers of sign-off do
  include the 34 egress pad registers, and the mean is that of all 4,447 registers. ``credit_taken_reg`` sits
  at its pad in the far corner, 1.4 mm of clock wire from its branch of the tree, and arrived 0.536 ns past
  the mean at the slow corner; ``queue_data[3][57]_reg`` was next at 0.456 ns. The ECO now measures the
  registers within eight levels of logic of a port with the same helper, and a register more than 0.45 ns past
  the mean at either corner has its own chain of single-load clock buffers followed up to the shared net it
  hangs from; the chain's head then takes its clock from the net one stage above, and that net's driver is
  sized to ``sg13g2_buf_16``. In ``closing`` it moved ``credit_taken_reg`` (0.533 ns in the ECO's own measure)
  and ``u_bank_2.bist_fail_reg`` (0.463 ns, a register that sign-off does not count), and left
  ``queue_data[3][57]_reg`` (0.458 ns), whose upper net already drives eight loads.
- **Metal2 density** (commit 106bb51): ``scripts/fill_gds.py`` placed its 1 um squares on one grid, each tile
  held 0.5 um off the layer's shapes with the square 0.25 um inside it, so every square kept 0.75 um from the
  routes (and every bar 1.0 um), and most gaps between routes were too narrow. Measured on the GDS of run
  ``final``, the window at (400, 800) um had 18.14% of Metal2 from the layout and 6.55% from fill (24.69%,
  equal to the DRC marker's 24.693%). The squares now keep 0.44 um from the layer's shapes and from each other
  (the rules ask 0.42), and a second grid, half a pitch off, fills the gaps that the first one misses. On
  the sealed GDS of run ``final``, the new Metal2 fill gives that window 27.05%, and no 800 um window of
  Metal2 lies lower. The kit's density deck (``density.drc``) on a trial of the same GDS, with a third pass
  that chose each gap's own grid (more fill than the committed script), reported no marker in 33 minutes;
  that pass took 15 minutes a layer and was dropped.

How run closing ran
^^^^^^^^^^^^^^^^^^^

``make finish THREADS=8`` at commit 00c2afd ran the ECO from the route database of run ``final`` and the final
stage after it. ``make views THREADS=8`` at commit 106bb51 then wrote the GDS with the new fill and the hand-off
views, and ``make views-commit`` gave commit eaba5b7. The ECO's measure of the port registers matched only
names without brackets (the timer escapes them); commit a83b74e fixes that, and the ECO of that commit, run
again on a copy of the route database in a folder of its own, wrote a ``5_eco.odb`` equal byte for byte to the
one of the run and named ``queue_data[3][57]_reg`` as left. The ECO's stamp was renewed to the content of
commit a83b74e without a rerun of the stage.

.. list-table::
   :header-rows: 1

   * - stage
     - figures (slow corner unless named)
   * - ECO (commit 00c2afd; equal at a83b74e)
     - on extracted parasitics, setup +0.430 ns and hold -0.588 ns (fast -0.573 ns) before, setup +0.239 ns and
       hold +0.176 ns (fast +0.049 ns) after, with the egress ports left out; Liberty's limits: 2 slew and 2
       capacitance pins before, none after; 5 drivers within 5% of the capacitance limit, 4 sized up and 2
       buffered; 2 port registers given a branch one stage higher; 110 delay cells (34 on scan legs), 50
       diodes, 28 ``sg13g2_buf_4`` and 9 ``sg13g2_buf_8``, 7 cells resized; antenna nets 1 before, 17 and 2 in
       two rounds, none after; no routing marker; 2,969 s
   * - ECO's own port register report
     - worst 0.360 ns (``u_bank_2.bist_fail_reg``), ``credit_taken_reg`` 0.288 ns past the clk mean
       (``5_eco_port_registers.rpt``, both corners)
   * - final
     - 29,630 standard cells without fill (4,447 flops, 2,135 delay cells, 638 diodes, 4,341 tie cells),
       10 macros, 94 pads; 586,470 um2 of standard cells
   * - GDS
     - 275,239,230 bytes, against 246,584,850 in ``final``; the GDS stage took about 38 minutes,
       most of it in the metal fill, against 12 for the final and GDS stages of ``final``
   * - hold cells (``make hold-cells``)
     - 2,142 (ingress 51, SRAM 426, crossings 34, scan 1,425, other 206), as in ``final`` but for three cells
       that changed class

Sign-off of run closing
^^^^^^^^^^^^^^^^^^^^^^^

``signoff run --record --only bench,design,size,structure,constrained,exceptions,slack,electrical,clocks,power,routing,placement``
at commit 106bb51 (the three rows of run ``final`` still in ``signoff/pending``; the views, which it does not
read, were committed beside it in eaba5b7) took 7 minutes and passed every item of clocks and electrical;
each of the two checks failed only on its row::

    fail pending/*: nothing fails under the pending row genet_fmt:clocks: remove the row
    fail pending/*: nothing fails under the pending row genet_fmt:electrical: remove the row

Its figures went into ``runs/signoff.csv``, and the three rows came out of ``signoff/pending`` (commit cfb9c23;
the drc row with them, for the release run to judge the new fill). ``make release THREADS=8`` then ran
``signoff run --release`` at that commit from 20:18 to 21:16, every check of the configuration with the
release bars (the DRC check without the kit's extra rules, which a release run leaves out above 10,000
cells), beside ``make netlist-sims power-figures gating-check ir-budget``. It found every stage and
the views up to date by their stamps. Its verdict::

    SIGNOFF PASS genet_fmt: 31 passed; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - class
     - ``final``
     - ``closing``
   * - setup, worst (slow)
     - +0.281 ns
     - +0.290 ns (``ingress_data[29]`` to ``capture_data[29]_reg/D``, func and bist)
   * - hold, worst (fast)
     - +0.074 ns
     - +0.071 ns (``g_bank[7].data_q[46]_reg`` to bank 7's ``A_DIN[46]``, every mode)
   * - egress outputs, worst
     - setup +0.926 ns (``egress_data[31]``, slow); hold +0.132 ns (``egress_first``, fast)
     - the same
   * - removal and recovery, worst
     - removal +0.292 ns (fast), recovery +1.570 ns (slow)
     - removal +0.332 ns (fast), recovery +1.417 ns (slow)
   * - scan output hold in shift, worst (fast)
     - +0.235 ns (``egress_data[18]``)
     - +0.236 ns (``egress_data[18]``), all 32 met
   * - port skew, clk (slow)
     - 0.536 ns at ``credit_taken_reg`` (at most 0.5)
     - 0.456 ns at ``queue_data[3][57]_reg``; ``credit_taken_reg`` no longer the worst
   * - clock pin slew (typical)
     - 50.7 ps
     - 50.5 ps
   * - electrical (slow)
     - 1 capacitance pin over, ``place4187/X`` 600.7 fF (at most 600)
     - none over; worst capacitance ``place5258/X`` 275.7 fF (at most 300)
   * - DRC
     - 1 marker, M2Fil.h, 103 min
     - no marker in the kit's main deck (591 rules) and density deck, 58 min; the kit's extra decks, which a release run leaves out above 10,000 cells, clean in a run of their own (863 rules, 5,658 s)
   * - LVS, antenna, ir
     - pass
     - pass (LVS 25 of 25, ir VDD 0.161% and VSS 0.164%)

What went unchecked in run closing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- No stage before the ECO ran again. The tree stage still balances its own set of port registers on
  global-route estimates, and the ECO corrects the two that sign-off's measure finds late. A run from an empty
  folder at commit a83b74e would run the same stages with the same scripts, and was not run; the ECO of that
  commit was run again on the route database, and wrote a database equal to the run's.
- ``make signoff`` itself, with ``signoff run --record`` over every check, did not run at this commit: the
  record came from ``--only`` on the twelve checks that give its figures, and every check ran in the release
  run. The project's own checks ran as their make targets beside it.
- ``queue_data[3][57]_reg`` stays 0.456 ns past the clk mean at the slow corner, 44 ps inside the limit; the
  ECO leaves it because its upper net already drives eight loads.
- The fill now takes most of the GDS stage's 38 minutes, since both square passes run on every metal layer.
- The release run left the kit's extra rules out, as it does above 10,000 cells (section *Extra rules on the GDS
  of run closing*).

Extra rules on the GDS of run closing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/genet_fmt.toml --only drc -j 8`` at commit d224d53, on the GDS of the release, ran
every deck, the kit's extra rules among them, from 21:18 to 23:00. Each deck's report is empty, the fill rules
of the extra decks (fill width, fill to fill and fill to TRANS on every metal) included::

    PASS  drc          3 of 3 items passed, 5658 s
    deck | ran 863 KLayout rules, density; markers in .../signoff/drc/drc

The density deck, in this run and in the release run, found no window under its limits, so the M2Fil.h marker
of run ``final`` is gone.

Run rebuild
^^^^^^^^^^^

The two items that run ``closing`` left unchecked were run at commit 18b0583, whose flow scripts equal those
of a83b74e and whose sign-off inputs those of cfb9c23. ``make signoff THREADS=8`` from an empty folder (run
``rebuild``) wrote every database of run ``closing`` again byte for byte, ran ``signoff run --record`` over
every check with the project's own checks beside it, and ended SIGNOFF PASS (run record *Release 1.0*).
