RTL freeze and outline
======================

The RTL is frozen at commit 16add48, the last commit that changed ``rtl/``. Every later change to it needs a
failing test, a report or a review row that calls for it, named in its commit and in a run record.

At freeze the bench passed all eleven runs on the RTL, coverage passed, and the mutant check caught 25 of 30 in
the general draw (run record *Testbench checks for the mutant survivors*, where later bench checks raise it).

Measured area
-------------

The placed database of the frozen RTL (run ``place_egress_latency`` of commit 335b155, repeated exactly by the
placement of commit 2a7c54c) reported::

    Design area 2713799 um^2 51% utilization.

That is 442,790 um2 of standard cells (with scan flops, placement buffers and ties) and 2,271,009 um2 of
macros. At 52% utilization the core must hold 5,218,844 um2, a square of 2284.5 um.

.. list-table::
   :header-rows: 1

   * - figure
     - before freeze
     - at freeze
   * - core side (um)
     - 2310.0 (estimate from 0.5 mm2 of cells)
     - 2284.5
   * - core on the cell grid (um)
     - 2309.76 x 2305.80
     - 2284.32 x 2283.12
   * - die (um)
     - 3020.16
     - 2994.72
   * - placed utilization
     - 51.0%
     - 52.0% (run ``place_outline``)

The pad ring keeps 355 um a side (seal ring and bond pad 140 um, pad 180 um, core ring 35 um), so each edge
still holds 29 pads of 80 um. The corner gaps of the macro rows shrink from about 240 to 218 um, and the
channels between the rows from about 470 to 458 um. ``flow/floorplan.tcl`` takes the core side as its one
figure, and the *Genet-FMT plan* states the new sizes in its Floorplan section.

The tree and its repairs add about 85,000 um2 (run ``cts_r3``, 527,450 um2 of standard cells), which takes the
utilization to 54% after the tree. The outline counts the placed area, as the floorplan check does.
