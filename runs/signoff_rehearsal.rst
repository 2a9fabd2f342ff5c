Sign-off rehearsal on run r1
============================

Run ``r1`` (run record *Clock tree rework for routing*) was routed to the end: detailed routing reached zero
violations in seven passes, and three antenna rounds took the antenna nets from 137 to 15, 2 and 0. Its final
views and GDS were made by ``flow/finish.tcl`` and the GDS recipe of the Makefile, and ``signoff run`` ran on
them with a copy of the configuration whose files point at ``build/r1``. This tree was the one of commit
6e2e41d, so its timing is not that of the current flow. The run served to find what the flow, the constraints
and the configuration get wrong before the full ``make signoff``.

What failed and what followed
-----------------------------

Names shared by a net and a cell
  The final extraction lost the parasitics of 1,220 clock nets (``[WARNING STA-1652] ... pin
  clock_leaf11780:15 not found``), and Yosys refused the final netlist in the rtl, structure, crossings and
  equiv checks (``Cannot add cell `\clock_leaf11551' because a signal with the same name was already
  created``). Each buffer that the tree inserted gave its own name to its output net. The nets now get names
  of their own. The rehearsal went on with the nets of ``r1`` renamed in its database.

Port budgets against the clock pin
  The sdc check failed on every ingress, ring and scan port::

      fail input_delay/func: ingress_control, ingress_data[0], ingress_data[10] and 31 more: [2.159, 6.659] ns
      against the pin edge at slow_1p08V_125C (min at most 0, max at least 4.5)

  At pads the specification's budgets count from the clock pin, as the interface specification states, while
  the SDC counted them from the mean register arrival. The SDC now uses the clock pins, the flow's hold repair
  puts delay cells on the inputs, and the ``ingress_credit`` register is clocked by one buffer from its pad,
  since its 16 mA pad takes about 3.5 ns of the 4.7 ns that the output has.

Crossings
  ``read_ready_reg`` (clk) into ``u_sync_core_ready`` (ingress_clk) had no ``[[crossing]]`` entry. It is a
  level through a sync_bit and is now listed.

Bond pad
  LVS failed with ``macro/bondpad_70x70: 1 faults at the macro's edge: the LEF pin pad has no Metal2 under
  it``, and the routing check with ``82 nets above Metal5``, all port pins on TopMetal2. The kit's bondpad PCell
  stacks Metal3 to TopMetal2, so the flow now reads an abstract of its own with that stack, and the signal
  ports move to Metal5 of the same stack.

Electrical
  93 pins over Liberty's slew limit and 80 over its capacitance limit at the slow corner, for example
  ``u_core.u_buffer_banks.u_bank_7.bist_fail_reg/Q 520.5 fF (at most 300)``. The worst nets run from the south
  channel to the north one and detour round the spine. A sample of 1,370 nets gave extracted capacitance equal
  to the global-route estimate up to 0.15 pF and 1.3 times it above. Repair at global route now keeps margins
  of 35% on capacitance and 30% on slew. The flow also uses sign-off's via resistances (20 ohm, ten times the
  platform's) and its extraction rules. The kit's magic rules, which the flow's own final report had used,
  gave slews of up to 12 ns.

Timing
  With the old tree and no hold repair at global route, setup missed by 0.95 ns on root gate enables
  (``u_core.u_unpacker.protocol_error_reg/Q to u_core.u_gate_packer.u_cell/GATE``) and hold by up to 1.0 ns,
  mostly on scan inputs. Port registers of clk spread 0.98 ns from the mean (limit 0.5 ns with macros). These
  figures belong to the old tree and wait for the full run.

DRC
  3 of 17 items passed (``drc 3 of 17 items passed, 3771 s``). The back-end deck gave TV2.b (420), TM1.b (3)
  and Pad.fR (94 to 112 a layer), and the density deck five window rules on Metal1 to Metal5 and the global
  Activ and Metal2 minima. The metal fill kept 1.5 to 2 um from every shape, which left the routed core almost
  without fill. Fill now keeps 0.5 um and adds small squares, and the Activ tile is doubled. The other two
  classes are the subject of run record *First DRC pass on the routed chip*.

Record
  ``runs/signoff.csv has no row for r1``. The rehearsal used its own configuration name, so this was expected.

Exceptions
  One hold cut that the constraints held during the run had no reason above it that the check could read. The
  cut went with the move to pin budgets.

Passed
------

lock, size, design, structure, placement, antenna, equiv, grid, parasitics, bench, corners, constrained,
coverage, power, macros, ir, gatesim, rtl and mutants passed. Of LVS, 24 of 25 items passed. The tool's last
line was ``SIGNOFF FAIL r1 (not signed off): 20 passed; failed: crossings, routing, drc, lvs, slack, clocks,
electrical, sdc, exceptions, record``.
