Testbench checks for the mutant survivors
=========================================

``signoff run signoff/genet_fmt.toml --only bench,coverage,mutants -j 6`` on commit 16add48 caught 21 of 30
mutants in the general draw, where 26 are needed, and 15 of 20 in the control draw, where 14 are needed. For
each survivor we worked out from the RTL what it changes at the pins. Where a change shows there, we added a
check that follows from the interface specification.

``signoff run signoff/genet_fmt.toml --only bench,mutants -j 4`` on commit 6e2e41d, with the first six items
below, caught 25 of 30 in the general draw. With the last two added, the same command caught 26.

New checks
----------

- ``bist``: a run over banks 0 and 5, which no earlier mask selected, must end with no FAIL bit. Each timed run
  is measured from its BIST_START write to the BIST_DONE interrupt and must stay within 5% of about 20,500
  cycles a bank and 10,300 a table.
- ``ring``: a W1C write of ERROR, and then one of IRQ_STATUS, is followed by a protocol error with no other
  frame in between, and the new flag must read back set.
- ``flush``: a flush written with no half open is dropped, so the record that follows must stay in the open
  half.
- ``resets``: a 3 ns pulse on ``ingress_rst_n``, placed so that no ``clk`` edge sees the pad low, must still
  clear the FIFO read side. A core reset while the unpacker drops a protocol error word every cycle must leave
  ERROR and IRQ_STATUS clear.
- Every run: once STATUS shows the FIFO and the pipeline empty, the host must hold all 32 credits.
- The reset pads start high and fall at 2 ns, ahead of the first clock edge, so that a gate-level run sees a
  falling edge on every asynchronous reset from any start state.
- ``ring``: 100 records of one or two data words, each with a filemark, access point or unknown control
  word dropped between its last data word and its record end, are sent at one word a cycle into a half with
  room. The host must never be held off by credits. The Ingress section of the interface specification now
  gives the FIFO read rate that this follows from, at least one word per ``clk`` cycle for any mix of words away
  from a close.
- Every run: after each ingress reset, and after a core reset that leaves the link able to come up, the first
  ingress credit must come within 40 ``ingress_clk`` cycles of the first falling edge that sees both reset
  pads high, as the Resets section states.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - 16add48
     - 6e2e41d
     - Pad rate and credit start checks
     - Needed
   * - all
     - 21 of 30
     - 25 of 30
     - 26 of 30
     - 26
   * - control
     - 15 of 20
     - 16 of 20
     - 16 of 20
     - 14

The tool's lines on commit 6e2e41d::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

and with the pad rate and credit start checks::

    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control: 80 % (at least 70), 16 of 20 caught (3 others proved equivalent)

The same run failed only its pending row, with ``nothing fails under the pending row genet_fmt:mutants:all:
remove the row``.

Mutants 9, 12, 15 and 22 were caught in the general draw by the first checks (``bist``, ``bist``, ``resets``,
and both ``ring`` and ``flush``), and 110 in the control draw (``bist``). Mutant 0 is now caught by ``ring``.
The eleven runs took 4.8 s and 5.2 s together in two sign-off runs, against 4.8 s before. With the pad rate
stream they took 5.7 s, against 4.9 s for the run just before it on the shared machine.

``signoff run signoff/genet_fmt.toml --only bench,coverage -j 4`` with both new checks passed, with 99.17 % of
lines (1195 of 1205) and 98.097 % of branches (567 of 578). Gate-level runs were not made with the new checks.

Both new checks were seen to fail. On mutant 0 the pad rate stream held the host off for 66 cycles, with its
credits down to 0, while the unmutated RTL kept at least 21 of 32 credits. With a print in a copy of the
testbench, the first credit came 29 or 30 ``ingress_clk`` cycles after both pads were high at every link start
of the eleven runs. A copy of the testbench with the figure cut to 25 cycles reported the error at each link
start of the ``resets`` run.

Survivors
---------

None of the remaining survivors changes what is seen at the pins in a way that the specification constrains.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Reason
   * - 1
     - ``!read_ready`` stuck at 0 in the FIFO read clock enable
     - ``read_ready`` is low exactly while ``settle_count`` is not zero, which ``clearing`` already covers, so
       the enable is unchanged in every state after a reset.
   * - 3
     - ``overrun_seen`` never reset
     - The registers root gate is open during a core reset and the overrun synchronizer is held at 0, so the
       flop loads 0 on the edge that the reset synchronizer still holds in reset.
   * - 16
     - Egress root gate enable stuck on
     - Power only. ``egress_clock_enable`` covers every state change of the flops behind the gate.
   * - 29
     - Bit 1 of the odd read pointer not compared for the ingress gate
     - Odd would have to move two steps between two ingress samples while even stays. Reads alternate between
       the halves, so an even step lies between any two odd steps and shows in the same sample.
   * - 95
     - Unpacker ``protocol_error`` never reset
     - The flop still loads ``error_now`` on the edge held in reset, and ``error_now`` is 0 there because the
       FIFO head is cleared. With a copy of the RTL in which the flop keeps its value through the reset, the new
       core reset amid protocol errors fails as it should.
   * - 102
     - ``BIST_IDLE`` not matched for ``drain_count``
     - After the first BIST request, a later one that finds the pipeline quiet is decided three cycles sooner.
       Only a half freed by egress within those cycles could change the outcome, and that instant is not
       specified.
   * - 105
     - ``copy_start`` inverted for ``copy_turn``
     - The turn toggles on every tables clock, so a table copy starts at most one cycle later. Egress reaches
       the table region at least 6144 words after a close, long after the copy ends.
   * - 111
     - ``request_synced`` inverted in the registers clock enable
     - The term only matters while ``armed`` is low, which lasts one edge after a core reset, and the gate is
       held open then by the priming count.

Not checked
-----------

The general draw now meets its bar, and its row is gone from the pending list.

Where a word is dropped between a record's last data word and its record end, the RTL packs the last data word
whole and the record end adds only the CRC. The word leaves the FIFO before the record end and its valid bytes
are visible, and the case follows a host protocol error that sets ERROR.PROTOCOL, so the RTL stays as it is. The
Ingress section of the interface specification now gives this rule, and the model and the testbench reference
follow it. In ``ring`` the record ends of the pad rate stream give 1 to 4 valid bytes in turn, and every seventh
record has two dropped words, so partial last data words reach the dataset check.
``signoff run signoff/genet_fmt.toml --only bench,coverage,mutants -j 4`` then passed, with 26 of 30 mutants
caught in the general draw, 16 of 20 in the control draw, 99.419 % of lines and 98.27 % of branches. The
``ring`` dataset that holds the stream, 1198 bytes with 113 entries, matched the reference. A copy of the
testbench with the earlier reference reported 410 differing words in the same dataset.

The pad rate check covers records with a dropped word before the record end only. Other mixes of words, and
the rate near a close, are not timed.
