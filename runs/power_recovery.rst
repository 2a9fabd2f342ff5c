Power and area recovery after release 1.0
=========================================

Release 1.0 spends much of its standard-cell power and some of its area on cells with no function: a clock tree
of 1,283 ``sg13g2_buf_16`` buffers, 1,020 balancing stages, 2,135 hold delay cells and one tie cell per constant
pin. This record follows the work on their causes with the same RTL, outline and targets. It is a record of work
in progress. No run of the new flow has yet reached routing, so no sign-off figure of the new flow is given here.

Power of release 1.0 by class
-----------------------------

``scripts/power_classes`` splits the standard-cell power of a routed database by class. It uses the libraries,
SPEF, constraints, corner and activity windows of ``scripts/power_figures``. It follows each clock from its pad
through buffers and clock gates to classify the clock network. The run checks that the classes add up to the
standard-cell total within 0.1%, that every cell is classified, that the activity is annotated and that every
driver carries parasitics. On release 1.0 (run ``rebuild``, ``6_final.odb`` and ``6_final.spef``, the recorded
activity windows) it gave:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - full load (mW)
     - share
     - idle (mW)
     - share
   * - clock trunk, pad to root gates
     - 16
     - 0.281
     - 1.0%
     - 0.281
     - 8.3%
   * - root clock gates
     - 9
     - 0.036
     - 0.1%
     - 0.014
     - 0.4%
   * - inferred clock gates
     - 129
     - 0.284
     - 1.0%
     - 0.007
     - 0.2%
   * - balancing stages
     - 1,020
     - 1.620
     - 5.5%
     - 0.242
     - 7.2%
   * - tree buffers below the gates, not leaves
     - 695
     - 5.879
     - 20.1%
     - 1.505
     - 44.5%
   * - leaf buffers
     - 1,190
     - 4.397
     - 15.0%
     - 0.698
     - 20.6%
   * - dummy loads of the tree builder
     - 502
     - 0.040
     - 0.1%
     - 0.005
     - 0.1%
   * - **clock network**
     - 3,561
     - 12.537
     - 42.9%
     - 2.752
     - 81.4%
   * - flip-flops
     - 4,447
     - 9.330
     - 31.9%
     - 0.621
     - 18.3%
   * - hold delay cells
     - 2,142
     - 0.774
     - 2.6%
     - 0.002
     - 0.1%
   * - other buffers
     - 3,985
     - 3.975
     - 13.6%
     - 0.003
     - 0.1%
   * - tie cells
     - 4,341
     - 0.000
     - 0.0%
     - 0.000
     - 0.0%
   * - combinational logic
     - 10,516
     - 2.627
     - 9.0%
     - 0.005
     - 0.2%
   * - **standard cells**
     -
     - 29.243
     -
     - 3.383
     -

The clock network takes 43% of the full-load power and 81% of the idle power. The tree builder's own buffers,
every one of them ``sg13g2_buf_16``, take 6.97 mW at full load, 24% of all standard-cell power. The balancing
stages take 1.62 mW and the hold delay cells 0.77 mW. The ties draw nothing but take 31,505 um2.

The own power figures of release 1.0 carried no wire parasitics
---------------------------------------------------------------

The classes first added up to 22.221 mW, the full-load figure of release 1.0, only when the SPEF was left out.
``scripts/power_figures`` ran without a SPEF in ``make signoff`` and called ``extract_parasitics`` on the routed
database. OpenRCX keeps its result in the database and never hands it to the timer, so 29,776 drivers were timed
without wires while the log named the extraction. ``scripts/ir_budget`` had the same defect. Both scripts now read
the SPEF that the finish stage writes, and fail every target when a standard-cell driver is left without
parasitics. The check was seen to fail on the pre-ECO SPEF, whose 373 new drivers have no parasitics.

Release 1.0 measured again with its SPEF and the recorded activity windows:

.. list-table::
   :header-rows: 1

   * - figure
     - without wires (as released)
     - with the final SPEF
     - limit
   * - full-load standard-cell power
     - 22.221 mW
     - 29.243 mW
     -
   * - idle standard-cell power
     - 2.655 mW (11.9%)
     - 3.383 mW (11.6%)
     - 15% of full load
   * - quarter-load core power
     - 10.402 of 28.782 mW (36.1%)
     - 13.215 of 35.804 mW (36.9%)
     - 40% of full load
   * - BIST core power
     - 23.297 mW (80.9%)
     - 25.896 mW (72.3%)
     - full load
   * - own static drop, VDD and VSS
     - 3.92 and 3.66 mV
     - 4.77 and 6.88 mV
     - 19.2 mV

Every target still passes. The sign-off power and IR checks of ``signoff run`` read their own parasitics and were
not affected. The comparison of the two releases uses the measurement with the SPEF, so release 1.0's full load
is 29.243 mW and a 5% saving brings it to 27.78 mW.

Clock tree
----------

Two causes set the insertion of release 1.0, and the balancing then carried every branch to the latest one.

- The tree builder reached the three root gates below the macro spine (``half_b``, ``packer`` and ``tables``) by
  one net from above it. Global routing took that net round the spine's east end, 5.1 mm with 1.5 ns of slew, so
  these gates were clocked at 2.74 ns against 1.5 to 1.7 ns for the others (run ``rebuild``, global routes of
  the tree stage).
- The ``tables`` gate clocked both table macros, one at each end of the die. Its SRAM branch to ``table_a``
  arrived at 4.00 ns, and with the 1.0 ns SRAM lead this set the clk target at 5.00 ns. Four inferred gates below
  it, all of whose registers sit at ``table_a``, were left out of balancing at 4.7 to 5.4 ns.

The tree stage now does the following (``flow/cts.tcl``):

- A clock gate whose loads form two groups more than 800 um apart gets a copy for the far group, placed among
  its loads. Five gates were copied: the root gates ``egress``, ``packer`` and ``tables`` and the inferred gates
  of the egress queue and of the ingress FIFO.
- Each root gate gets a trunk chain of its own from a buffer beside its clock pad, along the shortest path round
  the macro bodies through the channels between them, with a buffer every 350 um where cells may stand (29
  buffers in all).
- The tree builder uses ``sg13g2_buf_8`` for its segments and ``sg13g2_buf_4`` for its sink clusters, instead
  of ``sg13g2_buf_16`` throughout.
- The delay that every branch below an early root gate needs goes ahead of the gate as one chain (43 stages
  ahead of seven gates), and only the rest goes on each branch.
- Clock nets over the fanout limit of 8 are split behind buffers (36 buffers).
- The port registers are held within 0.12 ns of the mean of every register of their domain, as sign-off takes
  the mean. Release 1.0 held them near the mean of the port registers alone, which sat 0.54 ns after it.

Figures of the tree stage, from ``reports/4_cts_clock.rpt`` and ``4_cts_balancing.rpt`` on global routes, with
the placement of the shared ties below (run ``tree_trial``, ``make cts`` with the flow of the commit that adds this record):

.. list-table::
   :header-rows: 1

   * - figure (slow corner, from the clock pad input)
     - release 1.0 (run ``rebuild``)
     - run ``tree_trial``
   * - clk mean insertion
     - 4.635 ns
     - 3.528 ns
   * - ingress_clk mean insertion
     - 2.655 ns
     - 2.330 ns
   * - ring_clk mean insertion
     - 2.258 ns
     - 2.199 ns
   * - clk target of the balancing
     - 4.996 ns
     - 3.800 ns
   * - branches left out of balancing
     - 5
     - 0
   * - balancing stages
     - 1,020
     - 381
   * - ``sg13g2_buf_16`` in the clock network
     - 1,304
     - 50
   * - clock buffers and stages in all
     - 2,921
     - 2,223
   * - port registers against their domain's mean, clk
     - -0.162 to +0.146 ns (of their own mean, 0.54 ns late)
     - -0.072 to +0.147 ns
   * - tie cells
     - 4,341
     - 1,020

The SRAM pins now lead their bank's registers by 0.99 to 1.12 ns at the slow corner and 0.34 to 0.39 ns at the
fast corner, as in release 1.0.

Open
----

Release 1.1 closed the items below (run record *Release 1.1*). They are left as this record listed them at the tree stage.

- The clk registers still spread over 1.18 ns at the tree stage, most of it in the ungated branch, whose latest
  registers arrive 0.96 ns after the mean.
- Not yet done: the scan chains in clock order after the tree, the trim of the SRAM lead, the faster metal fill,
  the route, ECO and sign-off of the new tree, and the power figures of the new flow. The route of run
  ``tree_trial`` was stopped before global routing ended, so no hold cell count of the new tree exists yet.
