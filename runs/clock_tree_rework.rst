Clock tree rework for routing
=============================

Three runs on one placed database of commit dd566e4's outline (core 2284.32 x 2283.12 um), each taken from the
tree to global route. Run ``r1`` had the tree of commit 6e2e41d with the route repair fixed, ``r2`` added the
split of long clock leaves and the clock layers, and ``r3`` is commit dd566e4. Figures are at the slow corner
with placement parasitics for the tree and global-route parasitics after it.

Global route repair
-------------------

The earlier global route stopped in the first setup repair pass::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (112, 148) usage=65535 limit=2800

``repair_design`` and ``repair_timing`` ran inside a ``global_route -start_incremental`` session of our own.
The resizer reroutes the nets that it changes by itself, and the two sessions together drove an edge's usage
below zero. The repairs now run outside it, and only the legalization that follows each is wrapped. Hold is
repaired there as well. ``r1`` ran through global route, detailed route and antenna repair without an error.

Clock slew
----------

In the tree of commit 6e2e41d, register clock pins saw up to 0.65 ns of slew and a clock gate pin 0.89 ns,
against the limit of 150 ps at the typical corner. A probe of the worst pins named the cause::

    0.887 _27485_/CLK <- clkbuf_1_1_2_u_core.clk_tables/X sg13g2_buf_16 fanout 3
    0.492 u_core.u_table_stage.write_pair[4]_reg/CLK <- clkbuf_3_5_1_u_core.clk_tables_regs/X sg13g2_buf_16 fanout 6

Where a branch has few sinks spread over the die (the table stage serves table A in the north-east and table B
in the south-west), the tree builder's last buffer drives sinks up to 1.5 mm away. ``repair_clock_nets
-max_wire_length 250`` put a buffer at each driver and left the slews unchanged. The tree now splits the far
loads of every clock net into groups of up to eight within 80 um and drives each group from a buffer at its
centre (353 buffers). The weak gate cell of each root gate drives only the buffer beside it, and the SRAM trunk
hangs from that buffer.

Clock wires and moved gates
---------------------------

With those leaves, ``r1`` met setup and hold after the tree, but global route brought hold misses of up to
-2.0 ns, for example::

    u_core.u_buffer_banks.g_bank[3].read_q[50]_reg  u_core.u_egress_port.queue_data[1][50]_reg  -1.833
    1 0.279 0.076 0.873 1.688 ^ clock_leaf11557/X (sg13g2_buf_8)

A trunk wire of about 2 mm to the egress root gate took 0.87 ns at the fast corner on Metal2 and Metal3, which
the tree's estimate had not seen. Clock nets are now routed on Metal4 and Metal5 only, and the tree's wire
estimate uses those layers.

``r2`` showed a second cause. The tables root gate drove its buffer through 0.241 pF with 1.52 ns of slew. The
gate had been placed at (1600, 1130) um, but the tree builder moves each clock gate to the centre of its
registers, which for the tables lies inside the spine, and legalization then moved it and its buffer up to
345 um apart. The tree now puts every root gate back on its legal spot after the tree builder, and moves any
tree buffer that lies over a macro or halo to the nearest free point (27 cells in ``r3``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``r1``
     - ``r2``
     - ``r3``
   * - clk insertion, mean (ns)
     - 5.12
     - 4.09
     - 3.60
   * - clk skew over registers (ns)
     - 0.90
     - 0.74
     - 0.79
   * - balancing stages
     - 1115
     - not read
     - 460
   * - register clock slew, worst (ns)
     - 0.088
     - 0.088
     - 0.092
   * - gate and SRAM clock slew, worst (ns)
     - 0.109
     - 0.104
     - 0.104
   * - after the tree: setup / hold slow / hold fast (ns)
     - +0.086 / -0.913 / -0.861
     - +0.072 / +0.063 / +0.025
     - +0.052 / +0.056 / +0.025
   * - hold buffers in the tree stage
     - 1162
     - 545
     - 447
   * - global route before repair: hold slow / fast (ns)
     - -2.15 / -1.86
     - -1.72 / -1.35
     - -0.43 / -0.62
   * - global route after repair: setup / hold slow / hold fast (ns)
     - -0.198 / -2.01 / -1.86 (setup only)
     - stopped
     - -0.017 / +0.119 / -0.027
   * - overflow
     - 0
     - not read
     - 0

In ``r1`` the remaining hold misses after the tree were scan inputs timed from ``ingress_clk`` into the late clk
registers. The shift constraints time every ``ingress_data`` pad against all three clocks, because a pad may
feed a chain of any domain. An entry of one clock into the registers of another models no launch of the tester,
so its hold check is now cut, in the flow and in shift mode, and its setup check stays as the bound.

``r1`` went on through detailed routing: 13,398 violations after the first pass and none after the seventh, in
about 20 minutes at 8 threads. The antenna check then found 137 nets, and the first repair round left 15.

The egress outputs are left out of the flow's repair because the generated ``egress_clk`` mixes both corners in
one session. Their figures in these runs (down to -4.6 ns before repair) are not sign-off figures.
