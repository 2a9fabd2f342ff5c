Tie sharing at placement
========================

Release 1.0 placed 4,341 tie cells, one on each constant pin. Synthesis maps every constant bit to its own tie
with ``hilomap``, and ``repair_tie_fanout`` in ``flow/place.tcl`` again makes one tie per load after the scan
stitching. On the release's ``3_place.odb`` the loads are:

.. list-table::
   :header-rows: 1

   * - load
     - tie
     - pins
   * - ``RESET_B`` of scan flops without a functional reset
     - ``sg13g2_tiehi``
     - 3,652
   * - SRAM ``A_BIST_BM``, ``A_BM`` and ``A_DLY``
     - ``sg13g2_tiehi``
     - 650
   * - ``D`` of ``sg13g2_sdfrbpq`` flops
     - ``sg13g2_tiehi``
     - 13
   * - ``A_DIN`` of the two 512x32 SRAMs
     - ``sg13g2_tielo``
     - 26

Together they took 31,505 um2, 7.1% of the standard-cell area.

What the kit says
-----------------

We found no reason in the kit to keep one tie per load:

- The Liberty of every corner gives ``L_HI`` and ``L_LO`` a constant function, no timing arc and no limit of
  their own, so the library defaults apply: ``default_max_fanout : 8`` and ``default_max_capacitance : 0.3``
  (pF). The sign-off electrical check takes the same fanout of 8.
- The LEF gives ``L_HI`` 0.3927 um2 and ``L_LO`` 0.2992 um2 of antenna diffusion, and ``RESET_B`` 0.14 to
  0.33 um2 of gate. The metal layers allow a cumulative area ratio of 200 even without diffusion, about 65 um2
  of metal for one ``RESET_B`` or some 300 um of minimum-width Metal2.
- The release notes only say that the ``sg13g2_tiehi`` layout gained substrate contacts. Nothing in
  ``libs.tech`` limits tie fanout, and the LibreLane configuration just names the two cells.

Every load still connects to a tie output, never to a supply rail.

The change
----------

``flow/tie_share.tcl`` is sourced by ``flow/place.tcl`` after ``repair_timing -setup`` and before
``detailed_placement``. It must come after ``repair_tie_fanout``, which would split shared nets again, and
after the scan stitching, which removes the tie at a scan mux input only when that tie drives nothing else.
Loads are taken in bands 20 um high from left to right. Each free load starts a group, and its free
neighbours join nearest first, up to 8, while every member stays within 20 um (pin to tie centre, Manhattan)
of the centroid. One tie of the group is moved to the centroid and the others are removed with their nets.
Polarities are shared separately.

The limits are:

- a fanout of 8, the Liberty default. Above it the sign-off electrical check and the ECO's fanout repair would
  act on tie nets.
- 20 um from the centroid, under three GCells of 7.2 um each way, so that a tie net stays local on Metal2 and
  Metal3. That is far below the antenna limit above and close to the longest single-load tie wire of the
  release placement (24.8 um).

The script then reads the ties back from the database and stops the flow (FLW-0051) when a load was lost or
changed polarity, or a tie exceeds the fanout or the reach. We saw it stop on three broken copies of the
script run on the release's ``3_place.odb``: one load moved onto a tie-low net (4,314 of 4,315 loads), one
tie moved 25 um (42.5 um), and nine groups merged on one tie (fanout 63).

Results
-------

Both runs start from release 1.0's ``2_power_grid.odb``. The shared run is ``make place BUILD=build
THREADS=2`` at commit 171f159. Its log equals the release's up to ``repair_timing``. Areas of standard cells
and ties are summed over the placed masters, and the displacement and HPWL are those of detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - shared
   * - tie cells (high, low)
     - 4,341 (4,315, 26)
     - 1,020 (1,012, 8)
   * - tie area
     - 31,505 um2
     - 7,403 um2
   * - standard-cell area
     - 446,370 um2
     - 422,267 um2
   * - design area, utilization (``3_place_area.rpt``)
     - 2,717,378 um2, 52.1%
     - 2,693,276 um2, 51.6%
   * - worst slack, TNS (``3_place_slack.rpt``)
     - 0.563 ns, 0.000 ns
     - 0.563 ns, 0.000 ns
   * - ``check_placement``
     - clean
     - clean
   * - legalized cells, mean and largest displacement
     - 22,916, 3.5 um, 351.4 um
     - 19,595, 3.6 um, 351.4 um
   * - HPWL after mirroring
     - 2,395,050 um
     - 2,404,123 um
   * - largest tie fanout
     - 1
     - 8
   * - tie to load after legalization, mean and longest (high)
     - 6.4 um, 24.8 um
     - 13.5 um, 30.3 um
   * - tie to load after legalization, mean and longest (low)
     - 8.2 um, 10.7 um
     - 17.5 um, 25.2 um

The tie-high fanouts are 1 (73 ties), 2 (119), 3 (147), 4 (214), 5 (194), 6 (153), 7 (77) and 8 (35). The
scan chains are the same as the release's, and ``check_setup`` finds only ``egress_clk``.

Detailed placement moved the ties from their centroids by 3.1 um at the median, 7.5 um at the 95th percentile
and 15.7 um at most. So 470 of the 4,341 loads end more than 20 um from their tie (150 of them SRAM pins,
whose centroid lies on the macro edge), the farthest at 30.3 um. HPWL rises by 9,073 um (0.4%), which is the
longer tie nets.

The first run stopped in ``check_setup`` on 514 SRAM pins reported as unconstrained, although a fresh session
on the written database found none. Loads moved onto a tie made by ``repair_tie_fanout`` had lost their
constant in the timer's incremental update once their old ties were removed. The script now connects each tie
output after its loads, which passes the constant to all of them.

Later stages
------------

Only ``flow/place.tcl`` handles ties (the scan stitching and ``repair_tie_fanout``). No other flow stage names a
tie cell. The netlist simulations rewire one pin of one instance (``xcheck_sim`` ties a flop's ``RESET_B`` to
``1'b1``, ``bist_netlist_sim`` a macro's ``A_BIST_DIN`` to zero), and ``scripts/pinout.tcl`` follows the reset
pads' nets. None of them expects a tie per load, and the sign-off configuration has no tie entry.

Not checked
-----------

We ran only the place stage. Clock tree, routing, antenna repair, the ECO, DRC, the netlist simulations and
the sign-off checks (equivalence with the synthesized netlist among them) were not run on the shared ties, nor
was global-route congestion compared.
