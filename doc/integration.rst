Genet-FMT integration notes
===========================

Genet-FMT sits between the host-side compression chip and the ECC and write-channel chip of the recorder, with
the recorder's controller on the register ring. These notes give what the board, the package and the two
partner chips must do. The pins, frames and registers are specified in *Genet-FMT interface*, and every pad
with its place, cell, supply, budget and scan use is listed in *Genet-FMT pinout*.

Figures are from run ``closing`` (database written by the ECO of commit 00c2afd, equal to that of commit
a83b74e; release run at commit cfb9c23) unless another run is named. Run ``rebuild`` at commit 18b0583
built the same databases from an empty folder and passed ``make signoff`` and the release run, so every figure
is also that of release 1.0. The items still open are listed at the end.

Package and pads
----------------

The die is 2994.72 um square with the kit's seal ring. It carries 94 bond pads of 70 x 70 um in one row on
each edge, each 5 um outside its I/O cell. Pad centres lie 100 um inside the west and south die edges and
100.72 um inside the east and north edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads
     - Pitch
     - Contents
   * - west
     - 27
     - 87 to 88 um
     - ``ingress_rst_n``, ``ingress_valid``, ``ingress_control``, ``ingress_data[17:0]``, ``ingress_clk``,
       ``ingress_credit``, one core and one I/O pair
   * - south
     - 16
     - 147 to 148 um
     - ``ingress_data[31:18]``, one core pair
   * - east
     - 27
     - 87 to 88 um
     - ``egress_valid``, ``egress_first``, ``egress_data[18:0]``, ``egress_clk``, ``egress_credit``, one core
       and one I/O pair
   * - north
     - 24
     - 98 to 99 um
     - ``egress_data[31:19]``, one core pair, ``clk``, ``rst_n``, the ring and the test pins

The pinout numbers the pads counter-clockwise from the north end of the west edge, which is the order of the
floorplan, so pad 1 is ``ingress_rst_n``. No other signal pad breaks a bus's run round the ring, and each
forwarded clock sits in the middle of its bus with its credit pad beside it.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Voltage
     - Pads
     - Feeds
   * - VDD, VSS
     - 1.2 V
     - 4 pairs, one in the middle of each edge
     - core ring, logic, macros and the core side of every I/O cell
   * - IOVDD, IOVSS
     - 3.3 V
     - 2 pairs, west and east
     - the pad ring, so every input and output buffer

Every supply pad must be bonded. The static drop analysis feeds the core from all four VDD and VSS pads, and the
I/O ring has only two pairs for 38 outputs.

The current of each core supply pad comes from the static drop analysis of run ``closing``'s release run
(``scripts/signoff_ir_summary build/signoff/release``). The analysis feeds each net at its four bond pads, so the current that
leaves a pad is the sum over the grid resistors that cross the pad's outline. It uses the sign-off power of the
``workload`` test at the typical corner, 24.20 mW in the core with the pads' own current left out.

.. list-table::
   :header-rows: 1

   * - Pad
     - Current
     - Pad
     - Current
   * - ``u_pad_vdd_west``
     - 5.088 mA
     - ``u_pad_vss_west``
     - 6.504 mA
   * - ``u_pad_vdd_south``
     - 5.700 mA
     - ``u_pad_vss_south``
     - 4.626 mA
   * - ``u_pad_vdd_east``
     - 4.638 mA
     - ``u_pad_vss_east``
     - 5.208 mA
   * - ``u_pad_vdd_north``
     - 4.761 mA
     - ``u_pad_vss_north``
     - 3.846 mA
   * - total
     - 20.187 mA
     - total
     - 20.184 mA

The totals agree with the analysis' own 24.20 mW at 1.2 V (20.167 mA). Our own full-load figure below is 18.9%
higher (28.782 mW), which would put the busiest pad (``u_pad_vss_west``) near 7.7 mA. The worst static drop is
1.97 mV (0.16%) against a limit of 1.6%.

IOVDD and IOVSS were not analysed, because sign-off's drop check skips nets that feed no logic cell or macro.
The pad cells draw 35.727 mW at full load in our own power figures (typical corner, 2 pF on each output). That
power is not split between the 3.3 V and 1.2 V sides of the cells, so 10.8 mA for the two IOVDD pads together
is an upper bound only. Simultaneous switching of the 32 egress data outputs has not been analysed.

Power
-----

The table below is that of release 1.0 as released, without wire parasitics (run record *Power and area
recovery after release 1.0*). Release 1.1, measured with its final SPEF (run ``rebuild_1_1``, run record
*Release 1.1*), draws 25.322 mW of standard-cell power and 31.883 mW in the core at full load, 3.647 mW
(standard cells) idle, 11.797 mW (core) at quarter load and 24.118 mW (core) in BIST. Its pads draw 35.785 mW
at full load, and its own static drop estimate is 4.11 mV on VDD and 4.57 mV on VSS.

Power by state comes from ``scripts/power_figures`` on the final netlist of run ``closing`` with parasitics
extracted from the final database, at the typical corner (1.2 V and 3.3 V, 25 C). Activity is recorded in a
window of each testbench run without cell delays, so glitch power is left out. Core is standard cells plus
macros, all of it on VDD. VDD current is the core power at 1.2 V.

.. list-table::
   :header-rows: 1

   * - State
     - Window
     - Standard cells
     - Macros
     - Core
     - Pads
     - VDD current
   * - full load
     - 64-byte random records, egress at its full rate
     - 22.221 mW
     - 6.561 mW
     - 28.782 mW
     - 35.727 mW
     - 24.0 mA
   * - quarter load
     - ingress at a quarter of the pad rate, 64-byte records
     - 9.477 mW
     - 0.925 mW
     - 10.402 mW
     - 13.633 mW
     - 8.7 mA
   * - idle
     - stream stopped, every clock running, the ring polling STATUS
     - 2.655 mW
     - 0.007 mW
     - 2.662 mW
     - 4.292 mW
     - 2.2 mA
   * - BIST
     - March C- on the macros, one at a time
     - 8.325 mW
     - 14.972 mW
     - 23.297 mW
     - 4.167 mW
     - 19.4 mA

Idle standard-cell power is 11.9% of full load (limit 15%), quarter-load core power 36.1% (limit 40%) and BIST
core power 80.9% (limit 100%). Power in scan shift was not measured.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Source
   * - ``clk``
     - input, north
     - 100 MHz
     - board oscillator
   * - ``ingress_clk``
     - input, west
     - 100 MHz
     - the host, forwarded with its data
   * - ``ring_clk``
     - input, north
     - 25 MHz
     - the ring master
   * - ``egress_clk``
     - output, east
     - 100 MHz
     - ``clk`` forwarded through an output pad with the egress data

The three input clocks are asynchronous to each other. Every clock is constrained with 50% duty cycle and
0.3 ns of setup and 0.05 ns of hold uncertainty, which must cover the board clock's jitter. The write channel
captures ``egress_valid``, ``egress_first`` and ``egress_data`` on the rising edge of ``egress_clk`` and drives
``egress_credit`` back against it.

Budgets at the pins
-------------------

Every budget counts from the rising edge at the clock's own pin. An input delay is the time after that edge in
which the partner's signal must have settled at our pin, and an output delay is the time before the next edge
that the chip leaves to the board and the partner. Minimum delays are 0 ns, so an input must not change before
the clock edge at our pin, and an output does not change before it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Margin in run ``closing``
   * - ``ingress_valid``, ``ingress_control``, ``ingress_data``
     - ``ingress_clk``
     - input 4.5 ns
     - setup +0.290 ns (slow), hold +0.074 ns (fast)
   * - ``ingress_credit``
     - ``ingress_clk``
     - output 5.0 ns
     - setup +0.434 ns (slow)
   * - ``egress_valid``, ``egress_first``, ``egress_data``
     - ``egress_clk``
     - output 5.0 ns
     - setup +0.926 ns at ``egress_data[31]`` (slow), hold +0.132 ns at ``egress_first`` (fast)
   * - ``egress_credit``
     - ``egress_clk``
     - input 4.5 ns
     - setup +1.068 ns (slow); hold met
   * - ``ring_in``, ``ring_out``, ``ring_irq``
     - ``ring_clk``
     - 16 ns each way
     - ``ring_in`` setup +21.669 ns (slow), hold +0.152 ns (fast); outputs setup +17.059 ns (slow), hold
       +1.999 ns (fast)

Margins are sign-off's, with extracted parasitics and 5% derates, at the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C) corners.

The budgets hold for the board that the constraints assume:

- Each output drives 2 pF, the partner's input and a short trace. The 16 mA pad takes about 2.8 ns into 2 pF at
  the slow corner, and a heavier load needs a new timing run.
- Each input is driven with the edge of the kit's ``sg13g2_buf_4``. Slower board edges add input pad delay that
  has not been analysed. An input pad presents 0.22 pF.
- ``egress_credit`` is timed from ``egress_clk`` at our pin, so the clock trace out, the write channel's
  clock-to-output and the credit trace back must fit in 4.5 ns together.
- The write channel's hold time must be met on the board by routing ``egress_clk`` no later than its data,
  because the chip only keeps the data from changing before the clock edge at its own pins.

Resets
------

Each domain has its own reset pad, asserted asynchronously and released through a two-stage synchronizer, so a
domain leaves reset on the second rising edge of its clock after the pad rises. Its clock must therefore run
while the pad is released. A low pulse of any width resets its domain in full.

.. list-table::
   :header-rows: 1

   * - Pad
     - Domain
     - After release
     - What the partner must do
   * - ``rst_n``
     - ``clk``
     - egress outputs low, then the restart marker (``egress_first`` high, ``egress_valid`` low) on the third
       rising edge of ``clk``
     - the write channel drops its credit count at the marker. Its first credit after the marker may be
       sampled on the 33rd rising edge of ``clk`` after the edge that launches the marker, which is the first
       edge on which the chip counts credits again
   * - ``ingress_rst_n``
     - ``ingress_clk``
     - ``ingress_credit`` low, words on the first two edges dropped, then 32 credits one a cycle within 40
       cycles once the core is also out of reset
     - the host voids every credit it held and sends only against new ones
   * - ``ring_rst_n``
     - ``ring_clk``
     - ``ring_out`` and ``ring_irq`` low, then ``ring_out`` carries ``ring_in`` 8 cycles late
     - the ring master keeps ``ring_in`` low for at least 56 ring cycles before the next frame

At power-on the three resets can be released in any order, since no credit has been returned yet. The link
comes up once both the ingress side and the core are out of reset. After a core reset alone, if credits had
been returned, the ingress link stays down until the host gives an ingress reset, because the host may still
count those credits.

Whether a ring frame near a core reset is answered busy or done, and what effect it has, is stated in
*Genet-FMT interface*, Ring. What a ring reset does to a request already passed to the core is stated in the
``ring_rst_n`` row of its Resets table.

Test
----

In functional use ``test_mode`` and ``scan_en`` must be tied low on the board.

Scan uses mux-D scan flops in 32 chains. Chain *n* enters on ``ingress_data[n]`` and leaves on
``egress_data[n]`` through the test-mode mux in front of that pad. Each chain stays in one clock domain.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Length
   * - ``clk``
     - 22 (4 to 8, 10 to 13, 19 to 31)
     - 141 to 142 flops
   * - ``ingress_clk``
     - 8 (0 to 3, 9, 14 to 16)
     - 147 to 148 flops
   * - ``ring_clk``
     - 2 (17, 18)
     - 77 flops

The tester must:

- hold ``test_mode`` high for the whole test and ``scan_en`` high while it shifts,
- hold ``rst_n``, ``ingress_rst_n`` and ``ring_rst_n`` high, because in test mode the reset pads reach the
  registers directly and a low pad clears the chains,
- drive ``clk``, ``ingress_clk`` and ``ring_clk`` with the same waveform, at most 20 MHz (50 ns),
- let each scan input settle within 20 ns after the clock edge, and strobe each scan output in the last 20 ns
  before the next edge. The scan outputs are timed against ``egress_clk``, which keeps toggling in shift.

A full load or unload takes 148 shift cycles (7.4 us at 20 MHz). In run ``closing`` all 32 chains shift in and
out of the final netlist at 50 ns (``scripts/scan_shift_sim``), and shift-mode hold of the scan outputs is met
with +0.236 ns at ``egress_data[18]`` (fast corner) and more at every other scan output. Capture (test mode
with ``scan_en`` low) is not a sign-off mode, and no test patterns have been generated.

Memory BIST
-----------

Memory BIST runs March C- with a solid and a checkerboard background through the macros' BIST ports, one macro
at a time, banks 0 to 7 first and then table A and table B. It is started and read through the ring in the
functional mode. The registers it uses are the following (chip address 4'h5 in the ring frame).

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Fields
   * - 0x01
     - CONTROL
     - STREAM_ENABLE [0], FLUSH [1], BIST_START [2]
   * - 0x02
     - STATUS
     - HALF_A [1:0], HALF_B [3:2], BIST_BUSY [6]
   * - 0x03
     - ERROR
     - BIST_REFUSED [2], write 1 to clear
   * - 0x07
     - BIST_CONTROL
     - MASK [9:0] (bank *i* is bit *i*, table A bit 8, table B bit 9, reset 0x3FF), INJECT [25:16]
   * - 0x08
     - BIST_RESULT
     - FAIL [9:0], DONE [31]
   * - 0x09
     - IRQ_STATUS
     - ERROR [1], BIST_DONE [2], write 1 to clear
   * - 0x0A
     - IRQ_MASK
     - enables of ERROR [1] and BIST_DONE [2]

The ring master runs BIST as follows:

#. Make both dataset halves free. Flush an open half (CONTROL = 0x3) and let the write channel take every
   closed dataset until STATUS reads 0 in HALF_A and HALF_B.
#. Write BIST_CONTROL with the macros to test in MASK and 0 in INJECT (0x0000_03FF for all ten).
#. Write 0x6 to IRQ_STATUS to clear an old ERROR and BIST_DONE, and 0x6 to IRQ_MASK if ``ring_irq`` is to
   signal the end. A refused BIST sets only ERROR.BIST_REFUSED and IRQ_STATUS.ERROR, so with BIST_DONE enabled
   alone ``ring_irq`` would never rise after a refusal.
#. Write CONTROL = 0x5, which starts BIST and keeps STREAM_ENABLE set. FIFO reads stop at once and the host is
   held off by its credits, so no ingress word is lost.
#. Wait for ``ring_irq``, or poll STATUS until BIST_BUSY and CONTROL.BIST_START read 0.
#. Read ERROR. A set BIST_REFUSED means a half was not free and nothing was tested. Clear it with 0x4.
#. Read BIST_RESULT. DONE must be 1 and FAIL 0. A set FAIL bit names the macro that failed a compare.
#. Write 0x6 to IRQ_STATUS.

A bank takes about 20,500 core cycles and a table about 10,300. In the final-netlist simulation of run
``closing`` (``scripts/bist_netlist_sim``) all ten macros pass in 184,326 core cycles (1.84 ms at 100 MHz), from
the CONTROL write to ``ring_irq``, with BIST_RESULT 0x8000_0000. The result path can be checked in the
field with INJECT, which inverts one expected bit on every compare of the marked macros. The same simulation
with INJECT 0x120 reads 0x8000_0120, so the FAIL bits of bank 5 and table A set as they must.

FIFO reads resume two cycles after BIST ends. BIST leaves the buffer contents changed and both halves free.

Limits and open items
---------------------

- **Sign-off**: release 1.0 (commit 18b0583) passed ``make signoff`` from an empty folder and then
  ``signoff run --release`` (run ``rebuild``, run record *Release 1.0*). The release run leaves the kit's
  extra DRC rules out above 10,000 cells. The DRC check of ``make signoff`` ran them with every other deck,
  with no marker.
- **Port skew margin**: ``queue_data[3][57]_reg`` is clocked 0.456 ns after the mean of the clk registers at
  the slow corner, 44 ps inside the specification's 0.5 ns. The budgets at the pins above are met with their
  margins.
- **Kit rules outside sign-off**: the sign-off DRC leaves out the kit's recommended rules and counts an
  antenna diode that only a higher metal joins. ``make antenna-strict`` and ``make wide-metal-space`` check
  the final GDS for the antenna ratio with a diode counted only from the metal that joins it, and for the
  space beside wide TopMetal2 lines (TM2.bR). Other recommended rules of the kit are not checked.
- **I/O supply**: IOVDD and IOVSS currents and simultaneous switching of the outputs are not analysed.
- **Board edges and loads**: the timing holds for 2 pF per output and the ``sg13g2_buf_4`` input edge only.
- **Test**: capture is not timed as a mode of its own and no test patterns exist. Scan shift has been
  simulated, and memory BIST covers the macros.
