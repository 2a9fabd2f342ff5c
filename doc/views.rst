Genet-FMT hand-off views
========================

The chip is handed off as one hard block, ``genet_fmt``, 2994.72 um square with its pins on the 94 bond pads.
``make views`` writes its views into ``build/views`` from the final database and GDS in ``build/pnr`` and
from nothing else. Each view that depends on a corner is written in an OpenROAD session of its own.

Views
-----

==============  ================================  ============================================  =========
view            file in ``build/views``           written by                                    committed
==============  ================================  ============================================  =========
GDS             ``genet_fmt.gds``                 copy of ``6_final.gds`` (seal ring and fill)  no
abstract        ``genet_fmt.lef``                 ``write_abstract_lef``                        yes
timing model    ``genet_fmt_<corner>.lib``        ``write_timing_model``, one corner a session  yes
netlist         ``genet_fmt.v``                   ``write_verilog``                             no
netlist         ``genet_fmt_pwr.v``               ``write_verilog -include_pwr_gnd``            no
parasitics      ``genet_fmt_<corner>.spef``       ``extract_parasitics``                        no
constraints     ``genet_fmt_<mode>.sdc``          ``read_sdc`` and ``write_sdc``                yes
==============  ================================  ============================================  =========

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, and the modes ``func``,
``shift`` and ``bist``. Both netlists leave out the cells without signal pins, as the final netlist of the
flow does.

Parasitics
^^^^^^^^^^

We extract once at nominal with the kit's OpenRCX pattern rules and the via resistances of sign-off
(contact 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm). The three files then differ only in
their capacitance unit, 1.12 pF at the slow corner, 1 pF at typical and 0.88 pF at the fast corner, which is
how sign-off derives its corners. Resistance is not scaled. The date line is left empty, so the files of one
database are equal byte for byte. In run ``close`` the slow and fast files equal the SPEF of the sign-off run
apart from that line, and the typical file equals ``6_final.spef``.

Timing models
^^^^^^^^^^^^^

Each model is written from the functional constraints with propagated clocks and the parasitics of its
corner, with only that corner's standard-cell, pad and SRAM Liberty loaded. Written with the slow and fast
corners loaded together, the fast model of run ``close`` gave ``egress_valid`` the slow clock-to-output
(6.82 ns against 2.82 ns), which would hide hold misses at the pins. Three changes are made to what the timer
would otherwise write:

- The SDC's driving cells are not applied, because ``write_timing_model`` adds the driver of the clock port
  into every arc (about 0.1 ns on the ``clk`` insertion at the fast corner in run ``close``). The user of the
  model gives the drive.
- The forwarded clock ``egress_clk`` is removed before the model is written. With it, the timer writes the
  arcs of the ``egress_clk`` pin against that output pin itself, which OpenSTA rejects. Without it they
  count from ``clk``.
- The area is the die area. The timer writes the sum of the cell areas with no closing semicolon.

The arcs are scalar, taken at the 2 pF board load of the SDC.

Constraints
^^^^^^^^^^^

Each mode's SDC is read on the final database and written back as the timer holds it, with its clocks set
propagated because the tree is built. Lists of pins are written out in full, so the files are about 200 KB.

Read-back
---------

``make views-readback`` reads every view once and writes ``build/views/readback.rpt``. Any view that is
missing, empty or unreadable gives a FAIL line and a non-zero exit.

============  ==========================================  ==================================================
view          tool                                        checked
============  ==========================================  ==================================================
GDS           KLayout                                     one top cell ``genet_fmt``, box equal to the die, layers
LEF           OpenROAD ``read_lef``                       macro size, pins and ports against the final DEF
Liberty       OpenSTA ``read_liberty``                    cell, pins, arcs by role
netlists      OpenSTA ``read_verilog``, ``link_design``   instances equal, supply connections only in ``_pwr``
SPEF          OpenSTA ``read_spef``                       every driver on a wired net annotated
SDC           OpenSTA ``read_sdc`` with netlist and SPEF  worst setup and hold slack against sign-off
============  ==========================================  ==================================================

The slacks are set beside the figures of the sign-off run's ``report.json`` named by ``SIGNOFF_REPORT``
(default ``build/signoff/full/report.json``). They must agree within 2% of the ``clk`` period, the bar of the
sign-off record. Without a report the rows say NOT COMPARED and the verdict is not a pass.
``make views-self-test`` cuts a copy of the LEF in half and passes only if the read-back then fails.

The read-back times with the kit's standard-cell Liberty, revision 0.1.4, as the flow does. Sign-off reads the
copy in the OpenROAD flow's platform, revision 0.1.3. With that copy in its place the read-back gave the
sign-off figures of run ``close`` exactly (0.2648 ns setup and 0.1702 ns hold in ``func`` at the slow corner),
so the remaining difference is the library. The views of run ``closing`` against its sign-off figures, in ns
(``make views-readback`` with ``SIGNOFF_REPORT`` on the report of the run's ``signoff run --record --only``):

======  ===============  =======  ========  =======  ========
mode    corner           setup    sign-off  hold     sign-off
======  ===============  =======  ========  =======  ========
func    slow_1p08V_125C  0.2394   0.2897    0.1758   0.2134
func    typ_1p20V_25C    2.1603   2.1629    0.1028   0.1307
func    fast_1p32V_m40C  2.9650   2.9672    0.0491   0.0713
shift   slow_1p08V_125C  5.7429   5.8094    0.1758   0.2134
shift   typ_1p20V_25C    7.4740   7.5254    0.1028   0.1306
shift   fast_1p32V_m40C  8.4581   8.5016    0.0491   0.0713
bist    slow_1p08V_125C  0.2394   0.2897    0.1758   0.2134
bist    typ_1p20V_25C    2.1603   2.1629    0.1028   0.1307
bist    fast_1p32V_m40C  2.9650   2.9672    0.0491   0.0713
======  ===============  =======  ========  =======  ========

The other read-backs of run ``closing``: the GDS reads in KLayout with top cell ``genet_fmt``, a box of
2994.72 um square and 58 layers with shapes; the LEF gives a macro of that size with 86 pins and 94 ports, one
on each bond pad; each Liberty model has 86 pins and 168 arc sets; both netlists link with 29,816 instances
(59,260 supply pin connections in ``genet_fmt_pwr.v``); each SPEF annotates 28,564 of 29,148 drivers, the
other 584 on nets without wire. The SPEF read-back was seen to fail, in run ``final``, on a copy whose slow
SPEF lacked three nets (``587 of 29147 drivers unannotated, 3 of them on wired nets``).

Committed views
---------------

``views/`` holds the LEF, the three Liberty models and the three SDC files. Each begins with a comment that
names ``make views`` and its script, and none holds a date, host or path of a run, so two builds of one
database give equal files. ``make views-commit`` copies the built ones into ``views/``, and the sign-off check
``rebuilt`` compares the committed files with the built ones. The committed views are those of run
``closing`` (commit eaba5b7).

The GDS, the netlists and the SPEF are never committed. ``make views-record`` prints the size and SHA-256 of
the GDS and of each SPEF for the release record.

For run ``closing`` (``make views-record``)::

    genet_fmt.gds                      275239230 bytes  sha256 cdb2ed9f1d9724e96c0e0a56dc99daf96f35f635f0cb57a8a7cd59e2106e6bb6
    genet_fmt_slow_1p08V_125C.spef      34905923 bytes  sha256 fbe5645761c5ad63d03d316d9e6185c299a495d406405d045f63a49efba736ac
    genet_fmt_typ_1p20V_25C.spef        34905920 bytes  sha256 31ebafa69d1e5875a0bb83c47add48f0e692dbb5fa7f729ce8484b36c1199155
    genet_fmt_fast_1p32V_m40C.spef      34905923 bytes  sha256 b4ee76ba09deca2ffccc5b9edbc03d0c8a3130de0983f9eb00546878c2d7a162

Run ``rebuild`` (release 1.0, commit 18b0583) built every view equal to these, and a GDS that differs only in
the dates of its library and structure headers::

    genet_fmt.gds                      275239230 bytes  sha256 8cb130892ed2cbf1b7ee7267d82008bcda2a81611d4a108a5d59c8ec14fc2579
