Genet-FMT plan
==============

Genet-FMT packs compressed tape records into 32 KB datasets for a rugged tape data recorder. The host-side
compression chip sends record bytes and control words over a 32-bit source-synchronous port. We align the
records into an on-chip buffer, append a CRC-32C to each record, log every record, filemark and access point
in a dataset-information table, and send each full dataset half, with its table at the tail, to the ECC and
write-channel chip over a 32-bit forwarded-clock port. A 25 MHz register ring carries control, status and
memory BIST.

The chip is one flat level, ``genet_fmt``, in IHP SG13G2 with the kit's I/O pads and SRAM macros. It holds
about 29,000 placed instances (an estimate until trial synthesis), ten SRAM macros and 94 pads, and runs at
100 MHz. What is seen at the pins and registers is specified in the Genet-FMT interface specification; this
document is the plan behind it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - module
     - clock
     - function
   * - ``genet_fmt``
     - all
     - chip top: signal pads, supply pads and ``genet_core``; corners and I/O fillers are placed by the flow
   * - ``genet_core``
     - all
     - the core, with the parameter ``LANES`` (4 or 8, planned 8) and the root clock gates
   * - ``ingress_port``
     - ingress_clk
     - capture registers beside the pads, credit return, link state
   * - ``ingress_fifo``
     - ingress_clk, clk
     - 32 words of 33 bits in flip-flops, as even and odd halves of 16 with a Gray pointer each
   * - ``unpacker``
     - clk
     - takes up to two FIFO words a cycle, separates control words, makes beats of up to LANES bytes
   * - ``crc32c``
     - clk
     - CRC-32C of each record, one beat a cycle
   * - ``packer_control``
     - clk
     - byte offset in the open half, fit and span decision, half states, table entries, closes
   * - ``rotator``
     - clk
     - LANES-lane byte rotator into a two-word merge window, byte masks, CRC insertion
   * - ``buffer_banks``
     - clk
     - eight bank wrappers with a write and a read register beside each bank
   * - ``table_stage``
     - clk
     - two table wrappers, entry writes, tail copy when a half closes
   * - ``egress_port``
     - clk
     - reads a closed half out, credit counter, output registers, forwarded clock
   * - ``ring_port``
     - ring_clk
     - ring frames in and out, request handshake to the core
   * - ``registers``
     - clk
     - control, status, counters, BIST control and result, interrupt
   * - ``memory_bist``
     - clk
     - March C- over the ten macros in turn through their BIST ports
   * - ``sram_bank``, ``sram_table``, ``clock_gate``, ``sync_bit``, ``reset_sync``, ``scan_mux``
     -
     - wrappers for the macros, the clock gate cell, synchronizers and the scan-out multiplexers

Data path
---------

A record arrives as data words followed by a record end word. The FIFO lets a data word leave only when the
word after it is visible, so a record's last data word and its record end leave together. That edge is E0 of
the pipeline. The packer loop is the only one-cycle recurrence: the next offset is the offset plus the beat's
byte count, and the rotator select is the offset modulo 8. The remaining-space compare runs beside it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - stage
   * - E0
     - words leave the FIFO: up to two a cycle, one from each half
   * - E1
     - unpacker beat register: bytes, count, record end; the last data word is a beat of its own
   * - E2
     - CRC register: the record's final CRC-32C over its last beat, data beat delayed beside it
   * - E3
     - CRC bytes inserted behind the tail, rotator, merge window register
   * - E4
     - bank write register beside the bank: the completed word, or a word that holds a record end
   * - E5
     - SRAM write; where E4 held a completed word, the write register now takes the record-end word
   * - E6
     - SRAM write of that record-end word, the last edge that the six-cycle rule allows

The tail of a record is at most 4 bytes and its CRC 4 more, so they touch at most two bank words. A word that
ends a record is written at once with byte masks. When the next record's bytes reach that word while it waits,
they merge into the same write with the masks ORed, so each bank port takes one write a cycle. The words that
end a record leave the FIFO only when the rest of the record and its CRC fit in the open half, with room in its
table and no flush accepted, or when the next half can take a span. A CRC is therefore never held behind a busy
half.

**Buffer.** Half A is banks 0 to 3 and half B is banks 4 to 7. A half is 4096 words of 64 bits in bank order.
Bytes 0 to 30719 of a half are the data area and bytes 30720 to 32767 the table region in the top 256 words of
bank 3 or bank 7. A half closes when its data area is full, when its table is full, or on a flush at the next
record boundary. The halves are used in turn. A span writes at most word 0 of the next half and its first table
entry, so it may enter the next half while egress still sends it, once egress has issued every read of that
half's first bank and its table copy has ended. That half then opens, rather than becoming free, when its last
word has been sent. A half therefore closes as soon as its data area is full, and the next dataset is ready
before egress reaches the end of the current one. Beats that follow a span wait until the half they go to has
been sent, and the FIFO backs up meanwhile. Without this, a half whose last bytes belong to a word that spans
would close only after the other half had been sent, and egress would idle 14 cycles at that boundary.

**Table.** Each half has its own 512x32 table macro: a header and up to 511 entries. At a close
``table_stage`` copies the header and the used entries into the table region, one 64-bit bank write every two
cycles, at most 512 cycles. Egress does not reach bank 3 or 7 before word 6144 of the half, so it may start as
soon as the half closes, and it is interlocked so that it never reads the table region before the copy ends.

**Egress.** ``egress_port`` reads a closed half in order, 8192 words of 32 bits, one a cycle while it holds a
credit, with one bank read for every two words. Bytes past the last byte used and table words past the last
entry are sent as zero, and whole zero words need no bank read. The read pipeline runs ahead across a dataset
boundary, so datasets follow each other without an idle cycle.

Throughput
----------

With 64-byte records a record takes 68 bytes of the buffer with its CRC, 17 ingress words and 9 packer cycles
(seven beats of two words, the second-last word alone, and the last word with its record end). Other lengths
differ only in that a word can span the end of a data area, which the early span above keeps off the egress
path. A 65-byte record takes 69 bytes and 18 ingress words, so ingress fills a half in 8014 cycles, which is the
closest to egress's 8192 of any length from 64 bytes up. The next half still closes about 180 cycles before
egress needs it.

- A half holds 30720 / 68 = 451 records and 52 bytes of the next, which takes 451.8 x 17 = 7680 ingress cycles.
- Egress sends a half in 8192 cycles at one 32-bit word a cycle, which is the write channel's 400 MB/s.
- Ingress fills a half in 7680 of those 8192 cycles, so the host is throttled to 94% of its pad rate by credits,
  and the next half closes about 500 cycles before egress needs it.
- The packer takes 8 bytes a cycle (800 MB/s with 8 lanes), twice the pad rate, so it clears the FIFO backlog
  that builds while both halves are busy.
- With 4 lanes the packer takes 4 bytes a cycle, and a 64-byte record needs 16 packer cycles against 17 ingress
  words. The backlog then clears slowly, and the rate rests on ingress filling a half in at most 8014 of the
  8192 cycles.

FIFO depth: the credit round trip is about 16 cycles (output pad 3 ns, host turnaround, capture, two
synchronizer stages each way), so 32 words give the host a full pipe with margin.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 54

   * - clock
     - source
     - period
     - notes
   * - ``clk``
     - pad, north
     - 10 ns
     - core, buffer, egress, registers, BIST
   * - ``ingress_clk``
     - pad, west
     - 10 ns
     - forwarded by the host, asynchronous to clk
   * - ``ring_clk``
     - pad, north
     - 40 ns
     - ring, asynchronous to both
   * - ``egress_clk``
     - generated on the port from clk
     - 10 ns
     - forwarded with the egress data, same phase

Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns in every mode, at the slow corner (1.08 V, 125 C)
and the fast corner (1.32 V, -40 C), with 5% on-chip variation. Each domain has its own reset pad, asserted
asynchronously and released through ``reset_sync`` in its domain. Another domain's reset reaches a running
domain only as a synchronized level that acts as a synchronous clear, so running logic never samples a signal
that a foreign reset is changing. The crossings are the FIFO's Gray pointers, its storage read (qualified by
the synchronized write pointer), the ring request and answer (four-phase handshake with held data), the
interrupt level into the ring domain, and the reset levels. Each crossing carries
``set_max_delay -ignore_clock_latency`` of at most 10 ns with ``set_false_path -hold``, and there are no
clock groups.

I/O budgets
-----------

All budgets count from the clock pin edge. Outputs use the 16 mA pad into 2 pF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - port
     - budget
     - against
   * - ingress_valid, ingress_control, ingress_data
     - input 4.5 ns
     - ingress_clk
   * - ingress_credit
     - output 5.0 ns
     - ingress_clk
   * - egress_valid, egress_first, egress_data
     - output 5.0 ns
     - egress_clk
   * - egress_credit
     - input 4.5 ns
     - egress_clk
   * - ring_in, ring_out, ring_irq
     - 16 ns each way
     - ring_clk
   * - every port in shift
     - 20 ns each way
     - shift clock

The ``ingress_credit`` path is the tight one. At the slow corner the output pad takes about 2.8 ns into 2 pF
and the register about 0.43 ns, which leaves 10 - 5.0 - 0.3 - 2.8 - 0.43 = 1.47 ns for the input pad, the clock
insertion and the derates. A balanced, gated tree of about 1.4 ns does not fit, so the credit register is
clocked from a tap ahead of the ingress root gate and its pad sits next to ``ingress_clk``. The egress outputs
count from the forwarded clock, which leaves through the same kind of pad, so the pad delay cancels and the
register's clock-to-output and the skew between the two paths remain.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 38 22 28

   * - mode
     - clocks
     - case analysis
     - timed
   * - ``func``
     - clk 10 ns, ingress_clk 10 ns, ring_clk 40 ns
     - test_mode 0, scan_en 0
     - everything with BIST idle
   * - ``shift``
     - clk, ingress_clk, ring_clk at 50 ns
     - test_mode 1, scan_en 1
     - scan chains and scan ports
   * - ``bist``
     - as func
     - test_mode 0, scan_en 0
     - BIST paths to and from all ten macros

Scan uses mux-D scan flops in 32 chains, with scan inputs on ``ingress_data[31:0]`` and outputs on
``egress_data[31:0]`` through a ``scan_mux`` in front of each egress data pad. A chain never mixes clock
domains or ends on a synchronizer's first stage. Each domain starts with one chain, and each further chain
goes to the domain whose chains are then longest, so that the longest chain, which sets the shift time, is
as short as it can be. At the frozen RTL that gives 22 chains of clk (141 to 142 flops), 8 of ingress_clk
(147 to 148) and 2 of ring_clk (77). Placement assigns the flops to chains by location. Once the clock tree
is built, each chain is stitched again in clock order, from its latest clocks to its earliest, so that a shift
link never runs into a clock that arrives more than 0.03 ns (fast corner) after its own and needs no delay cell
for hold. In test mode the reset synchronizers pass their pad
straight through and the clock gates' test enable is ``scan_en``.

``memory_bist`` runs March C- with two data backgrounds through the macros' BIST ports, one macro at a time,
because ten macros in parallel would draw several times the full-load macro power. A bank takes about 20,500
cycles and all ten about 184,000 (1.8 ms). BIST starts only after the FIFO read side is held, the pipeline has
emptied and both halves are found free.

Floorplan
---------

The macro area is 2.27 mm2: eight banks of 784.48 x 336.46 um and two tables of 416.64 x 191.34 um. The
outline was fixed at RTL freeze from the measured area. The placed design of the frozen RTL covers 2.714 mm2
(0.443 mm2 of standard cells with scan and placement repair, and the macros), and 52% utilization gives a core
of 2284.5 um square. On the cell grid the core is 2284.32 x 2283.12 um. The pad ring takes 355 um a side
(seal ring and bond pad 140 um, pad 180 um deep, 35 um for the core ring), so the die is 2994.72 um square.

Every macro has its pins on one long edge, so every pin edge faces logic and the west and east ends stay free
for the buses:

- North row, flush with the core's top edge, pins down (R0): bank 0, bank 1, table A. Its width is
  2 x 784.48 + 416.64 + 2 x 40 = 2065.6 um, which leaves a gap of about 218 um at the north-east corner for the
  registers and the ring port under the north pads.
- Spine across the middle, back to back: banks 2 and 3 with pins up (MX) over banks 6 and 7 with pins down
  (R0), 20 um apart. It is 2 x 784.48 + 40 = 1609 um wide, which leaves a west end of about 400 um and an east
  end of about 275 um.
- South row, flush with the core's bottom edge, pins up (MX): table B, bank 4, bank 5, with a gap of about
  218 um at the south-west corner for the ingress spill.
- The macros stack 336.46 + 2 x 336.46 + 20 + 336.46 = 1366 um high, which leaves two channels of about
  458 um. The north channel serves half A and the south channel half B. Ingress, FIFO, unpacker, CRC, packer and
  rotator sit at the west end between both channels, egress at the east end.
- A bank read takes 7.3 ns at the slow corner and leaves about 2 ns, so each read register sits beside its
  bank's data outputs. The bank write registers sit in the channels in front of their banks.
- Halos are 40 um between macros and 20 um between the spine rows.
- An SRAM input has a gate area of about 0.2 um2, so 40 um2 of metal on its net reaches the kit's antenna
  ratio of 200, and the wiring inside the macro counts too, which the router's antenna check does not see.
  Every SRAM input therefore has a diode in the row in front of its pin, and every gate that an SRAM output
  drives has one beside it, placed before global routing.

Pads are 80 um wide. With about 2350 um of pad row on each edge, an edge holds 29 pads:

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - edge
     - pads
     - count
   * - west
     - VDD, VSS, IOVDD, IOVSS, ingress_clk in the middle with ingress_credit beside it, ingress_rst_n, ingress_valid,
       ingress_control, ingress_data bits
     - 29
   * - south
     - VDD, VSS, the remaining ingress_data bits
     - 14
   * - east
     - VDD, VSS, IOVDD, IOVSS, egress_clk in the middle, egress_valid, egress_first, egress_credit, egress_data bits
     - 29
   * - north
     - VDD, VSS, the remaining egress_data bits, clk, rst_n, ring_clk, ring_rst_n, ring_in, ring_out, ring_irq,
       scan_en, test_mode
     - 22

Clock structure
---------------

Each domain has clock gates near its root. In the clk domain there is one each for the packer, half A, half B,
the tables, egress, BIST and the registers, and the bank branches hang below their half's gate. Below them
synthesis gates every register group that has an enable with ``sg13g2_slgcp_1``, whose test enable is
``scan_en``. At least 95% of flops are behind a gate, and an SRAM is enabled only on a cycle that accesses it.

The macros' data and mask inputs need about 1.05 ns of hold at the slow corner. With the write registers on
the same balanced branch, every one of the 1,250 functional macro inputs would miss hold by about 0.7 ns. The
macro clock pins are therefore built about 1 ns ahead of their write and read registers, which meets hold
without a delay cell on each input and adds to the read path's margin.

The tree is built in this order:

- Each root gate stands at the centre of its registers, outside the macros and halos, and takes its reset
  term from a register beside it. The tree builder runs from each clock pad with the root gates and the
  inferred gates as sinks, in clusters of eight within 60 um.
- The weak gate cell drives only a buffer beside it. The SRAM clock pins hang from that buffer through a trunk
  buffer and a buffer beside each macro. An inferred gate whose first load lies more than 50 um away drives it
  through a buffer beside the gate.
- The 34 egress pad registers stand at their pads. A tap beside the ``egress_clk`` pad takes the forwarded
  clock's place on the tree and drives the pad through one buffer and the pad registers through five, so that
  every egress output launches on the branch of the forwarded clock.
- Loads of a clock net that lie more than 150 um from its driver are driven in groups of up to eight by a
  buffer at each group's centre. The loads left near the driver move behind a buffer of their own, because
  the router routes a clock net that reaches a register as a signal net, on Metal2 and Metal3.
- Every branch is lengthened by buffer stages at its root to the latest branch of its domain, less 1.0 ns for
  the SRAM branches. Branches are judged on global routes. A branch that lags its domain's median by more
  than 0.75 ns (registers on both sides of the macro spine) does not set the target.
- Each register on a port path that lies more than 0.15 ns from its domain's mean is moved: an early one gets
  stage buffers, a late one a buffer of its own on the net above its leaf.
- The ``ingress_credit`` register stays off the tree and is clocked by one buffer from the ``ingress_clk`` pad,
  because the port budgets count from the clock pins and the 16 mA pad takes about 3.5 ns of the 4.7 ns that
  the output has at the slow corner.
- Clock nets that reach no register are routed on Metal4 and Metal5 only, so that a trunk of 2 mm costs about
  the delay the tree was balanced for.

Power
-----

The core ring is on TopMetal1 and TopMetal2, fed by the four VDD and four VSS pads. Its two rails are 11 um wide
and 5 um apart, as the kit's recommended rule for TopMetal2 beside a line wider than 5 um (TM2.bR) asks. Straps on
TopMetal1 and TopMetal2 cross the core, and Metal1 carries the rows. Metal5 straps lie over the macros only, where
they cross each macro's Metal4 supply pins and join the TopMetal1 straps. The logic is fed from its Metal1 rails
straight to the TopMetal1 straps, because Metal5 straps over the logic would run along the rails, join nothing
below and block the via stacks from the rails to TopMetal1. Signals use Metal1 to Metal5.

The static drop must stay within 2% per rail at 1.25 times full-load power, which is 1.6% (19.2 mV at 1.2 V)
at full-load power with the pads as sources.

Idle is the stream stopped with every clock running and the ring polling a status register. Its
standard-cell power must be at most 15% of full load, which the root gates serve: with the stream stopped only
the registers gate opens, for each ring access. Quarter load is ingress at a quarter of the pad rate with
64-byte records, and its core power, macros included, must be at most 40% of full load. Full load is 64-byte
random records with egress at its full rate, the workload that draws the most.

Verification
------------

The reference model (Python) and the self-checking testbench come from this plan and the interface
specification. The testbench drives the chip through its pads, checks every egress word against its own
reference of the data path, and its ``workload`` run measures the egress rate. RTL assertions cover the
six-cycle CRC rule, one write a cycle on each bank port, one Gray step a cycle on each FIFO pointer, and SRAM
enables only on accessed cycles. The sign-off command checks the bench on RTL and netlists, coverage, mutants,
equivalence, crossings, timing in every mode at both corners, layout, power, IR drop, DRC and LVS. Two rules of
the kit that its DRC leaves out are checked on the final GDS by the project's own scripts: the antenna ratio
with a diode counted only from the metal that joins it to the gate, and the space beside wide TopMetal2 lines.
