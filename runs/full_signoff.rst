First full sign-off run
=======================

``make signoff THREADS=8`` ran in a fresh clone of commit 667777f, with its own empty ``build/`` and an empty
home folder. While detailed routing ran, the clone was moved to commit 089808c, which changes only
``scripts/stream_gds.py`` and ``scripts/fill_gds.py``; the GDS stage and everything after it ran with those.
It started at 23:04. Synthesis to the tree took 4 min, global route with its repairs 38 min, detailed
routing with three antenna rounds 33 min, the final views and the GDS 11 min (8 of them fill), ``signoff run``
71 min (61 of them DRC) and the project's own checks about 20 min. The run is ``release`` in the run table.

The clone lies outside the project's folder tree, so ``lock`` had nothing to compare there (N/A). ``signoff
run --only lock`` in the project's own checkout passed.

Three earlier starts of the same run were stopped and are not counted:

- The tree stage stopped with ``[ERROR EST-0104] inconsistent parasitics state`` when ``insert_buffer`` put the
  credit register's clock buffer on the ingress_clk pad net. The buffer is now made in the database.
- The rehearsal on run ``r1`` then called for new bond pad abstracts and port pins (run record *Sign-off
  rehearsal on run r1*), so the run was started again from a new clone.
- Global route reported ``clock network delay (ideal)``. The database keeps no SDC, and since the port budgets
  count from the clock pins, nothing set the clocks propagated again after the tree. The repairs at global
  route had seen an ideal clock. ``flow/route.tcl`` and ``flow/finish.tcl`` now propagate them.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures (slow corner unless named)
   * - placement
     - 2,713,581 um2 with the macros, 52.0% of the core
   * - clock tree
     - clk insertion 3.63 ns (3.15 to 4.10), ingress_clk 2.46 ns, ring_clk 1.99 ns; 503 balancing stages;
       register clock slew at most 0.089 ns; credit register clocked at 0.79 ns; SRAM clock pins
       ahead of their registers (0.85 to 1.19 ns at the slow corner); setup +0.130 ns, hold +0.030 ns, fast hold -0.088 ns; 467 hold buffers
   * - global route
     - no overflow; repair_design 433 buffers; setup +0.041 ns, hold +0.158 ns, fast hold -0.196 ns
   * - detailed route
     - 14,500 violations after the first pass, none after the last; antenna nets 331 at global route, none
       after its repair; 143, 22, 7 and 1 after detailed routing and each of three repair rounds; 480 diodes
   * - final
     - 27,748 core cells (4,436 flops, 1,551 delay cells, 480 diodes), 10 macros, 94 pads; 560,045 um2 of
       standard cells, 54.3% of the core

Sign-off
--------

The tool's last line::

    SIGNOFF FAIL genet_fmt (not signed off): 23 passed; failed: antenna, drc, slack, clocks, electrical, record;
    not applicable: lock, frozen, rebuilt, levels, faults

Passed: size, design, structure, placement, equiv, rtl, crossings, bench, coverage, mutants, gatesim, grid,
parasitics, corners, constrained, exceptions, sdc, power, ir, macros, routing, lvs and goals. Figures: power
49.2 mW at full load (26.4 mW of it in the pads), drop 0.18% (2.17 mV), 3.46 m of wire. Failed:

.. list-table::
   :header-rows: 1

   * - check
     - the tool's worst item
     - count
   * - antenna
     - ``u_core.u_buffer_banks.g_bank[2].read_q[23]`` on Metal3 at ``hold13721/A``, ratio 272.2 (at most 200)
     - 1 net
   * - electrical
     - slew ``ANTENNA_50/A`` 3.066 ns (at most 2.507); capacitance
       ``u_core.u_buffer_banks.g_bank[7].read_q[5]_reg/Q`` 470.9 fF (at most 300)
     - 8 pins over slew, 11 over capacitance, slow corner
   * - slack
     - setup -0.336 ns, ``u_reset_core.u_sync_release.stage[1]_reg`` to ``u_gate_registers`` enable (func and
       bist, slow); output setup -0.110 ns at ``egress_first``; removal -0.261 ns at
       ``u_packer_control.bist_state[0]_reg`` (fast); hold -0.065 ns on two scan inputs, -0.018 ns at
       ``ingress_valid``'s capture register and -0.004 ns at a clock gate enable (fast); scan output hold
       -0.418 ns at ``egress_data[21]`` (shift, fast)
     - 4, 1, 1, 4 and 6 endpoints
   * - clocks
     - port skew 0.573 ns (at most 0.5), ``u_table_stage.read_register[1][2]_reg`` at 4.483 ns against a mean of
       3.910 ns; clock pin slew 188 ps at the typical corner (at most 150),
       ``u_packer_control.entry_valid_reg/CLK``
     - 3 of 60 port registers, 2 of 4,436 clock pins
   * - drc
     - ``TV2.b`` TopVia2 space at the supply pad links, 400; ``Pad.fR`` bond pad exit metal, 94 on each of Metal3
       to TopMetal1 and 112 on TopMetal2; ``TM1.b`` TopMetal1 space, 3. The density, front-end, wells and
       the other decks gave none
     - 911 markers
   * - record
     - five figures missing from ``runs/signoff.csv``, which a recording with ``--only`` had written while the
       run was going
     - 1 of 12 items

Diagnosis
---------

- The setup miss is the reset level that every root gate enable takes (``enable | ~core_reset_n``). It leaves
  the reset synchronizer on the ungated branch and reaches the gates, which are clocked about 2 ns before
  their registers. The gate enable is held open through a reset anyway, so the term can come from a register
  beside each gate.
- The scan output hold misses are the chains of the ingress and ring domains, whose trees are 1.1 to 1.6 ns
  shorter than clk's, into the egress pads, which are timed against the forwarded clk. Only the scan path
  needs the delay.
- The capacitance and slew misses are long nets across the spine and an antenna diode's net. The antenna net
  is one that three repair rounds left.
- Port skew: three clk registers with port paths sit 0.57 ns from the mean; the port registers need a branch
  of their own in the balancing.

- The DRC markers are the three classes that the rehearsal found. Their fixes (run record *First DRC pass on
  the routed chip*) came after this run and are not in it.

Each of the others is for a scripted ECO on the routed database or the next tree.

The project's own checks, run by the same ``make signoff`` on the final netlist and database, all passed:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scan_shift_sim``
     - 32 chains shift in shift mode (26 of clk with 119 to 120 flops, 5 of ingress_clk with 235 to 236, 1 of
       ring_clk with 153)
   * - ``xcheck_sim``
     - 12 of 12; no control output unknown after reset in a four-state run with traffic
   * - ``bist_netlist_sim``
     - all ten macros pass in 184,326 core cycles; an injected fail on mask bits 5 and 8 is reported
   * - ``power_figures``
     - idle 8.4% of full-load standard-cell power (1.756 of 20.835 mW); quarter load 34.5% of full-load core
       power (9.448 of 27.396 mW); BIST 80.6% of it (22.090 mW, 14.972 mW in the macros)
   * - ``gating_check``
     - 98.0% of flops behind a clock gate (4,349 of 4,436); no macro enabled on a cycle without an access
   * - ``ir_budget``
     - an estimate with sources on the pads' links: 4.63 mV (0.39%) on VDD and 4.15 mV (0.35%) on VSS at 27.40 mW, against 19.2 mV

The core utilization is 52.0% placed and 54.3% routed (sign-off's ``utilisation_pct``).

``runs/signoff.csv`` was written by ``signoff run --record`` on this run's build, with ``--only`` for the
checks that carry figures.
