First DRC pass on the routed chip
=================================

The sign-off rehearsal on run ``r1`` (run record *Sign-off rehearsal on run r1*) left three groups of DRC
markers in the back-end and density decks of the kit: spacing at the supply pad links of the core ring, the
exit metal between each bond pad and its I/O cell, and fill density. This note gives the cause of each, the
change to the flow, and the result of ``signoff run --only drc`` on a GDS made with the changed scripts.

How the fixes were tested
-------------------------

The full flow was not run. We took the routed database of ``r1`` and changed it as the new flow would:

- The north and south pad links were removed, and those that ``flow/power_grid.tcl`` now draws on the
  floorplan of ``r1`` were put in their place.
- The bond pads were moved out and bridged by the code of ``flow/floorplan.tcl``, run on that database.
- The GDS was streamed, sealed and filled by ``scripts/stream_gds.py``, the kit's ``sealring.py`` and
  ``scripts/fill_gds.py``, as in the GDS recipe of the Makefile.

Sign-off read that GDS against the changed database and the netlist of ``r1``. The floorplan and the power
grid were also run afresh from the netlist of ``r1`` (78 pad links, ``check_power_grid`` clean on VDD and VSS,
282 bridge shapes).

TopVia2 and TopMetal1 spacing at the pad links
----------------------------------------------

The rehearsal reported::

    TV2.b : Min. TopVia2 space: 1.06 µm                 420 items
    TM1.b: Min. TopMetal1 space or notch: 1.64 μm         3 items

All of them lie where the inner rail of the ring is linked to a pad on the north or south edge. The inner
rail's link runs on TopMetal1 from the rail under the outer rail into the pad, and the search for its position
checked TopMetal1 against the other net only. At eight pads the 12 um link came to lie on the end of a
TopMetal1 strap of its own net. Its TopVia2 array to the rail then overlapped the array that pdngen puts at
the strap end, on another offset, so that cuts of the two arrays stood 0.76 um apart. At three pads the link
stopped 1.0 to 1.52 um short of a strap of its own net or of the ring's east side, which TM1.b counts like
any other gap.

The search now keeps the link 1.64 um from every TopMetal1 shape of either net. At ``u_pad_egress_data_19``,
the last pad before the north-east corner, the ring's TopMetal1 side then leaves no place in the east half of
the pad, so the inner rail's link falls back to the west half. Every supply pad keeps both links (78 in all),
and a pad without room now gives a warning (FLW-22).

Bond pad exit metal
-------------------

The rehearsal reported, for every bond pad::

    Pad.fR_M3 : Min. recommended M3 exit length is 7.0 um     94 items
    Pad.fR_TM2 : Min. recommended TM2 exit length is 7.0 um  112 items

Metal4, Metal5 and TopMetal1 gave 94 items each as well.

The rule takes the metal that leaves the pad area (dfpad) and asks for 7 um of it across the full width of
the exit. The bond pad abutted its I/O cell, and the cell's pad pin is a strip 3 um deep, so each marker is
the 70 x 4 um of the exit that no metal covered. On TopMetal2 the supply cells' metal beyond the strip has
gaps, which gave 18 more markers. Widening the exit inside the cell is not possible, since the cell's supply
buses begin 4 um from its edge on Metal3 to TopMetal1.

The bond pad now stands 5 um off its cell, and a bridge as wide as the pad fills the gap, which gives 8 um of
exit on each layer. ``place_bondpad`` joins a bond pad to its net and port only where the pins touch, so the
floorplan places each pad abutted, moves it and its port pin out by 5 um, and draws the bridge on Metal3 to
Metal5 as a special wire of the pad's net. TopMetal1 and TopMetal2 take the same bridge in
``scripts/stream_gds.py`` alone, since signal wiring ends on Metal5. The script stops if it does not find one
bridge for each bond pad.

That check found a second fault. ``scripts/stream_gds.py`` named the bond pad abstract by a relative path,
which the DEF reader looks up in the DEF's folder. It did not find it, placed an empty macro with a warning
only, and each mirrored bond pad (north and west rows) landed 70 um inside its I/O cell. The GDS of ``r1`` was
made before the abstract was read, so the rehearsal did not show it. The path is now absolute.

Fill density
------------

The rehearsal reported 33 windows of 800 x 800 um under the 25% minimum on Metal1 to Metal5, and two global
minima::

    AFil.g: Min. global Activ density [%]: 35.00.     ratio_percent : 34.540
    M2.j: Min. global Metal2 density [%]: 35.00.      ratio_percent : 30.759

Metal fill kept 1.5 um (Metal1, Metal2) or 2 um from every shape of its layer, and placed only 5 x 2 um bars.
Few gaps between routes in the core are that wide, so the core took almost no fill, and its windows stayed at
the routing's own density (Metal2 17.7% at the worst). Fill now keeps 0.5 um, against the 0.42 um of the
MxFil.c rules, and squares of 1 um fill what the bars leave.

Activ fill is limited by the room outside the cells, about 991,000 um2 or 11% of the die. The tile of one
5 um Activ square and a 4 um GatPoly bar filled 37% of that room with Activ. The tile now holds two Activ
squares and a 2 um GatPoly bar (55% and 11%). The cells alone give GatPoly 15.4%, above its minimum of 15%,
and the fill brings it to 16.2%.

Results
-------

Markers of ``signoff run --only drc`` before (``r1``) and after, on the GDS described above. The back-end,
front-end, wells and density decks and the extra rules of groups 1 to 5 finished with no marker. Group 0 of
the extra rules was still running when this note was written, and in ``r1`` it left no report either.

.. list-table::
   :header-rows: 1

   * - Rule
     - ``r1``
     - After
   * - TV2.b
     - 420
     - 0
   * - TM1.b
     - 3
     - 0
   * - Pad.fR_M3, M4, M5, TM1 (each)
     - 94
     - 0
   * - Pad.fR_TM2
     - 112
     - 0
   * - M1Fil.h to M5Fil.h
     - 5, 12, 9, 4, 2
     - 0
   * - AFil.g
     - 1
     - 0
   * - M2.j
     - 1
     - 0
   * - Front-end, wells, extra rules 1 to 5
     - 0
     - 0

Density figures:

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
     - ``r1``
     - After
   * - Activ, global
     - 35% min
     - 34.54%
     - 35.72%
   * - GatPoly, global
     - 15% min
     - 17.96%
     - 16.23%
   * - Metal2, global
     - 35% min
     - 30.76%
     - 39.60%
   * - Metal1, worst window
     - 25% min
     - 21.36%
     - 26.5%
   * - Metal2, worst window
     - 25% min
     - 17.67%
     - 25.9%
   * - Metal3, worst window
     - 25% min
     - 21.34%
     - 27.9%
   * - Metal4, worst window
     - 25% min
     - 20.51%
     - 30.7%
   * - Metal5, worst window
     - 25% min
     - 24.06%
     - 37.0%

The deck reports only failing windows, so the figures after the change were measured with a script of our
own (windows of 800 um in steps of 400 um, as the deck uses) on the filled GDS, Metal3 to Metal5 on a first
build of it that differed only in the bond pads. The densest window is Metal5 at
62.2%, under the 75% maximum. Metal2 keeps the least margin, in the windows over the SRAMs of the south-west,
which take no fill on Metal1 to Metal4.

Not checked
-----------

- The flow was not run from the floorplan to the GDS with these changes. Detailed routing, antenna repair and
  the final views will see the moved bond pads for the first time in the next full run.
- Only the DRC group of sign-off ran. LVS, the routing and grid checks and the placement checks did not run on
  the changed database, so no check has yet traced the bridge from each port and supply pad to its I/O cell.
- The routed database of ``r1`` comes from an older commit (its signal ports are still on TopMetal2), so the
  density figures will move with the next routing.
- ``scripts/chip_image.py`` and ``scripts/layout_image.py`` name the bond pad abstract by the same relative
  path and were not changed.
