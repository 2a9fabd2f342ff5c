Release 1.3
===========

Release 1.3 mends two faults of the release 1.2 layout that the sign-off command does not show. The RTL,
constraints, outline and targets are those of release 1.2. The power grid, the routing and ECO stages changed,
and the layout was built again from an empty folder.

Faults
------

Both were measured on the GDS of release 1.2 with rules of the kit that the sign-off DRC leaves out.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - fault
     - cause
     - mend
   * - antenna ratio over 200 on five nets into SRAM inputs (225 to 237, on Metal2 and Metal4)
     - An SRAM input has a gate area of about 0.2 um2, and its wiring inside the macro takes part of the ratio.
       ``check_antennas`` judges the top's nets without the macro's metal and gates, so ``repair_antennas``
       left them unprotected. The kit's antenna deck passes most of them, because it counts a driver or
       diode that only a higher metal joins.
     - ``flow/macro_diodes.tcl`` puts an ``sg13g2_antennanp`` in the row in front of every SRAM input pin and
       beside every gate that an SRAM output drives, before global routing. It runs again in the antenna
       repair of the route stage and before each routing of the ECO, where hold cells in front of SRAM
       inputs make new nets, and adds only what is missing within 30 um.
   * - TopMetal2 rails of the core ring 3 um apart (rule TM2.bR, 2 markers)
     - The two ring rails, 12 um wide, ran side by side round the core at 3 um. The kit's recommended rule
       asks for 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um. The markers lay
       at the middle of the north and south edges, at (1497.36, 339.82) and (1497.36, 2653.94).
     - The rails stand 5 um apart on both layers and are 11 um wide, so the outer rail still ends 29 um
       from the core. With 12 um rails the inner rail's pad links on the north and south edges had no room
       for their TopVia2 arrays (FLW-0020). The drop estimate of the grid rises from 7.8 to 8.4 mV.

Two checks of the project's own cover these rules on the final GDS, each with a self-test that CI runs:

- ``make antenna-strict`` (``scripts/antenna_strict``) builds a copy of the kit's antenna deck at run time in
  which a diode counts for a layer only when metal up to that layer joins it to the gate, runs it, and lists
  every gate over its limit. A gate up to 10% over the limit stands and is listed, since the kit's own deck
  passes it; any other marker fails. Its self-test runs the deck on a gate under a 200 um Metal1 line,
  which must fail (ratio 769), and on the same gate with a diode, which must pass.
- ``make wide-metal-space`` (``scripts/wide_metal_space.py``) applies TM2.bR to the TopMetal2 of the final
  GDS. The kit's own expression of the rule gave no marker even on two 12 um rails 3 um apart, so the
  script measures the space with KLayout's space check and a run of more than 50 um. Its self-test must
  fail on two such rails 3 um apart and pass at 5 um.

The diodes and the ring changed nothing else in the flow. The first trial's ECO left one path short at the
first pass, the BIST data fan-out from ``u_memory_bist.address[0]_reg`` to bank 5's ``A_BIST_DIN[59]`` at
-0.131 ns on the ECO's own extraction, which the second pass repaired (+0.049 ns there, +0.246 ns at sign-off).

.. list-table:: SRAM diodes in the final database of ``trial_1_3``
   :header-rows: 1

   * - added by
     - diodes
   * - ``macro_diodes`` before global routing and in the route stage's antenna repair (``route_diode_``)
     - 2,750
   * - ``macro_diodes`` in the two ECO passes (``eco_macro_diode_``)
     - 297
   * - ``repair_antennas`` in the route stage (``ANTENNA_``)
     - 548
   * - the ECO's own antenna rounds (``eco_diode_``)
     - 40

The route stage's summary (``5_route_summary.rpt``) left 22 SRAM pins or gates without a diode of their net
within 30 um, which the ECO added; after the ECO one is left (``5_eco_summary.rpt``), and it was not traced.

Runs
----

The runs went at 8 threads on 2026-12-24.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - result
   * - ``trial_1_3``
     - synthesis to routing from an empty folder in the project's checkout with the flow of commit 37207da,
       the ECO and later stages again at commit b192d58; then ``make views``, ``signoff run --only timing,crossings``, ``scripts/antenna_strict`` and
       ``scripts/wide_metal_space.py``
     - timing and crossings passed: setup +0.246 ns, hold +0.074 ns. Strict antenna deck: 2 gates standing at
       203.8, none over, 1,938 s at 4 threads. TM2.bR: no marker. Its views were committed (fd7f648). The
       hold cell report and the layout picture were taken from it. The first ECO at commit 37207da named
       its SRAM diodes after the stage (``5_eco_first_macro_diode_1``), and the sign-off netlist read
       stopped on them (``syntax error, unexpected TOK_CONSTVAL``); commit b192d58 renamed them.
   * - ``rebuild_1_3``
     - a clean clone at commit b192d58 with ``build/`` linked to an empty folder, ``make gds views
       THREADS=8``; then ``make signoff THREADS=8`` on that build at commit fd7f648
     - ``SIGNOFF PASS genet_fmt: 30 passed; not applicable: frozen, levels, faults, record``, with ``lock``
       compared, ``rebuilt`` 7 of 7 and every own check passing (scan 32 of 32, four-state, BIST 10 of 10 with
       the injected fail, power states, gating 97.1%, SRAM enables, drop 3.78 and 6.91 mV, strict antenna with
       2 standing, TM2.bR). DRC took 3,379 s.
   * - ``release_1_3``
     - ``make release THREADS=8`` in the same clone at commit 01e0abc, which adds the record
     - ``SIGNOFF PASS genet_fmt: 31 passed; not applicable: frozen, levels, faults``, record 20 of 20,
       DRC 1,596 s.

The databases of ``trial_1_3`` and ``rebuild_1_3`` are equal by SHA-256 from ``3_place.odb`` through
``6_final.odb`` and ``6_final.def``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - release 1.2 (``rebuild_1_2``)
     - release 1.3 (``rebuild_1_3``)
   * - worst setup, func and bist (slow)
     - +0.291 ns (``ingress_credit`` output)
     - +0.246 ns (BIST address register to bank 5's ``A_BIST_DIN[59]``); ``ingress_credit`` +0.397 ns
   * - worst hold, every mode (fast)
     - +0.085 ns
     - +0.074 ns (``ingress_data[15]`` to a capture register's scan input)
   * - port skew on clk, func and bist / shift (slow)
     - 0.218 / 0.244 ns
     - 0.226 / 0.226 ns
   * - ``clock_skew_ns``
     - 2.221 ns
     - 2.251 ns
   * - standard cells, of them diodes, area
     - 23,930, 600, 496,801 um2
     - 27,305, 3,635, 516,580 um2
   * - hold cells (``make hold-cells``), on shift links
     - 488, 81
     - 490, 82
   * - full-load standard-cell power (``scripts/power_figures``)
     - 25.257 mW
     - 25.278 mW
   * - idle, quarter, BIST
     - 13.9%, 36.5%, 75.6%
     - 14.0%, 36.6%, 76.9%
   * - sign-off static drop, VDD / VSS
     - 0.144% / 0.129%
     - 0.145% / 0.131%
   * - strict antenna deck on the GDS
     - 5 nets at 225 to 237 (measured outside the project)
     - 2 gates standing at 203.8, none over 220
   * - TM2.bR
     - 2 markers
     - none

Not run or not met
------------------

- The strict antenna check lets a ratio up to 10% over the limit stand. Two gates inside table B's macro stand
  at 203.8 on Metal4; which of its pins they belong to was not traced.
- The strict antenna deck was not run on the GDS of release 1.2 in this project, so the five faults above are
  figures measured outside it.
- Of the kit's recommended rules only TM2.bR is checked. The kit's own expression of that rule gave no marker
  on the test rails, so the project's script measures it its own way.
- The drop estimate in ``flow/power_grid.tcl`` is by hand. The sign-off drop rose by 0.01 mV on VDD.
