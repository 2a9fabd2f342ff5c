Genet-FMT interface
===================

Genet-FMT takes compressed tape records from the host-side compression chip
on a 32-bit ingress port, packs them with a CRC-32C each into 32 KB
datasets, and sends every dataset with its table to the ECC and write-channel
chip on a 32-bit egress port. A one-bit register ring carries control, status
and memory BIST. This note gives what is seen at the ports and in the
registers, to the level that a testbench can check. The model in
``model/genet_model.py`` computes the egress stream for any ingress stream
under these rules.

Ports
-----

Every port is a pad of the chip top ``genet_fmt``. Outputs use the 16 mA pad.

.. list-table::
   :header-rows: 1
   :widths: 22 6 16 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 100 MHz
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``ingress_clk``
     - in
     -
     - Forwarded by the host, 100 MHz, asynchronous to ``clk``
   * - ``ingress_rst_n``
     - in
     - async
     - Ingress link reset, active low
   * - ``ingress_valid``
     - in
     - ``ingress_clk``
     - A word is on ``ingress_control`` and ``ingress_data``
   * - ``ingress_control``
     - in
     - ``ingress_clk``
     - The word is a control word
   * - ``ingress_data[31:0]``
     - in
     - ``ingress_clk``
     - Record bytes or control word. Scan inputs in shift mode.
   * - ``ingress_credit``
     - out
     - ``ingress_clk``
     - One pulse returns one credit
   * - ``egress_clk``
     - out
     - from ``clk``
     - ``clk`` forwarded through the output pad, same phase
   * - ``egress_valid``
     - out
     - ``egress_clk``
     - A word is on ``egress_data``
   * - ``egress_first``
     - out
     - ``egress_clk``
     - First word of a dataset, or the restart marker
   * - ``egress_data[31:0]``
     - out
     - ``egress_clk``
     - Dataset word. Scan outputs in shift mode.
   * - ``egress_credit``
     - in
     - ``egress_clk``
     - One pulse grants one word
   * - ``ring_clk``
     - in
     -
     - Ring clock, 25 MHz, asynchronous to both others
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low
   * - ``ring_in``
     - in
     - ``ring_clk``
     - Ring frames from the previous chip
   * - ``ring_out``
     - out
     - ``ring_clk``
     - Ring frames to the next chip
   * - ``ring_irq``
     - out
     - ``ring_clk``
     - Interrupt, a level
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - static
     - Scan mode, 0 in functional use

Each pulse (``ingress_valid``, ``ingress_credit``, ``egress_credit``) is high
for one cycle of its clock. Data is launched on a rising edge and captured on
the next rising edge of the same clock. The I/O budgets, all against the
rising edge at the clock pin, are the following.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget
   * - ``ingress_valid``, ``ingress_control``, ``ingress_data``
     - ``ingress_clk``
     - input delay 4.5 ns
   * - ``ingress_credit``
     - ``ingress_clk``
     - output delay 5.0 ns
   * - ``egress_valid``, ``egress_first``, ``egress_data``
     - ``egress_clk``
     - output delay 5.0 ns
   * - ``egress_credit``
     - ``egress_clk``
     - input delay 4.5 ns
   * - ``ring_in``, ``ring_out``, ``ring_irq``
     - ``ring_clk``
     - 16 ns each way
   * - scan inputs and outputs
     - shift clock, 50 ns
     - 20 ns each way

Minimum delays are 0 ns and outputs drive 2 pF.

Ingress
-------

A word is 33 bits, ``{ingress_control, ingress_data}``. Bytes are little-endian
everywhere, so the first byte of a word in stream order is ``[7:0]``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - control
     - ``data[31:28]``
     - Meaning
   * - 0
     - any
     - Data word, four record bytes
   * - 1
     - 1
     - Record end. ``data[1:0]`` is the number of valid bytes in the record's
       last data word minus 1.
   * - 1
     - 2
     - Filemark
   * - 1
     - 3
     - Access point
   * - 1
     - other
     - Protocol error

The remaining bits of a control word are sent as 0 and ignored, and so are the
bytes of a record's last data word past its valid bytes. A record is one or
more data words followed by its record end, so its length is 4 (words - 1)
plus the valid bytes. The chip drops these words and sets ERROR.PROTOCOL:

* a control word of another type,
* a record end with no data word since the last record end, filemark, access
  point or reset,
* a filemark or access point while a record is open. The record stays open.

Where a word is dropped between a record's last data word and its record end,
the last data word is packed whole, bytes past the valid bytes included, and
the record end adds only the CRC. The record is then 4 bytes per data word
long, and its table entry gives the offset just past that CRC as for any
record. The chip cannot trim the word, because the word leaves the FIFO with
the dropped word, before the record end is visible.

Credits pace the host. Once the link is up the chip returns 32 credits, one a
cycle, and afterwards one for each FIFO slot that is freed. The host sends a
word only while it holds a credit, and a word uses one. An ingress reset
voids every credit the host holds. A word that arrives with the FIFO full is
dropped and sets ERROR.OVERRUN. A word that arrives while the link is down is
dropped without an error.

A data word leaves the FIFO only when the word after it is visible. A
record's last data word and its record end therefore leave on the same edge,
which we call E0. A record is open from the edge at which its first data word
leaves until E0. Where a protocol error word is dropped between a record's
last data word and its record end, the two leave apart, and E0 is the edge at
which the record end leaves.

While STREAM_ENABLE is 1 and no flush or BIST is pending, the FIFO is read at
one word per ``clk`` cycle or faster for any mix of words, dropped ones
included, as long as the open half holds at most 508 entries and either the
other half is free or the open half has more than 64 bytes of its data area
left. A host that sends a word on every ``ingress_clk`` cycle is then not held
off by credits.

Datasets
--------

The buffer holds two halves, A and B, of 32768 bytes. They are used in turn,
A first after a core reset. Bytes 0 to 30719 of a half are the data area and
bytes 30720 to 32767 hold the table.

Records are packed into the data area in arrival order. Each record's bytes
are followed by its CRC-32C (as iSCSI, CRC32C("123456789") = 0xE3069283), least
significant byte first, and the next record starts right after the CRC. A
record or CRC that runs past byte 30719 continues at byte 0 of the next half.
These bytes can enter the next half as soon as it can take a span, which is
when it is free, or when it is draining, egress has read its bytes 0 to 8191
from the buffer and its table has been copied. The half that spans therefore
closes without waiting for the other half to be sent. Bytes of a record that
is still open may then wait in the packer for the rest of their buffer word
until that half opens.

The table has 512 words of 32 bits, and table word i is at byte 30720 + 4i.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Word
     - Bits
     - Field
   * - 0, header
     - [31:24]
     - Dataset number, 0 for the first dataset after a core reset and one
       more for each later one, modulo 256
   * -
     - [23:15]
     - Entry count, 0 to 511
   * -
     - [14:0]
     - Bytes used in the data area, 0 to 30720
   * - 1 to 511, entries
     - [31:30]
     - Type: 1 record, 2 filemark, 3 access point
   * -
     - [29]
     - Truncated, the record was ended by an ingress reset
   * -
     - [28]
     - Continued, the record began in an earlier dataset
   * -
     - [27:15]
     - 0
   * -
     - [14:0]
     - Byte offset in this half just past the record's CRC, or where the
       filemark or access point occurs

Entries are in arrival order. A record's entry goes into the half that holds
its last CRC byte. A half closes:

* when its data area is full. If a record's CRC ends exactly at byte 30719,
  its entry is logged in this half first.
* when its 511th entry is logged.
* on a flush, at the next record boundary. If no record is open the half
  closes at once. A flush with no open half, or with an open half that holds
  no byte and no entry, is dropped. If the half closes at that boundary for
  another reason, the flush needs no further close.

A half opens with its first byte or entry, so a filemark after a close goes to
the next half at offset 0. STATUS gives each half's state.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Holds
   * - Free (0)
     - From a core reset, and from the end of draining, until the half opens.
   * - Open (1)
     - From its first byte or entry until it closes.
   * - Full (2)
     - From its close until egress starts on it, which is when the other
       half's last word has been sent, or at once when egress is idle.
   * - Draining (3)
     - From then until its own last word has been sent, whether or not a
       credit is held. The half then becomes free, or open when bytes of a
       span were already written to it.

Egress
------

A closed half is sent as 8192 words. Word j holds bytes 4j to 4j + 3 of the
half, byte 4j in ``[7:0]``. Bytes of the data area at and past the bytes used,
and table words past the last entry, are sent as zero. ``egress_first`` is
high with word 0 of each dataset and low with every other word.

Each ``egress_credit`` pulse grants one word, and a word with
``egress_valid`` high uses one. A credit sampled on a rising edge of ``clk``
can be used for a word launched on the next rising edge. The chip holds at
most 255 credits, and a credit beyond that is lost. While it holds a credit
and a closed half is waiting, it sends one word a cycle, across dataset
boundaries too. The first word of a dataset is launched at most 16 cycles
after the half's close when a credit is held. Datasets are sent in the order
they closed.

After a core reset the chip sends the restart marker, ``egress_first`` high
with ``egress_valid`` low and ``egress_data`` zero for one cycle. The write
channel then drops its count. The chip starts from zero credits and ignores
``egress_credit`` while in reset, on the edge that launches the marker and on
the 32 edges after it. The write channel's first credit after the marker may
therefore be sampled on the 33rd rising edge after the edge that launches the
marker, which is the first edge on which the chip counts credits again.
Without that quiet time, credits still in flight when the marker was sent
would be counted twice and overflow the write channel.

Packer timing
-------------

These rules are not seen at the pins, but the testbench checks them through
RTL assertions.

* Six-cycle CRC rule. A record's last CRC byte is written by an SRAM write
  edge at most six edges after its E0.
* Release rule. The two words that end a record leave the FIFO only if the
  next half can take a span (see Datasets), or if the rest of the record and
  its CRC fit in the open half's data area, its table has room for the entry
  counting entries in flight, and no close is pending ahead of the record from
  a flush or a full table. Otherwise they wait in the FIFO. A filemark or
  access point needs table room or a next half that can take a span in the
  same way.
* Each bank port takes at most one write a cycle.
* Each FIFO Gray pointer moves at most one step a cycle.
* An SRAM is enabled only on a cycle that reads or writes it.
* A half counts as closed once its last write has reached the SRAM, and egress
  never reads the table region before the table copy has ended.

Ring
----

``ring_in`` is sampled and ``ring_out`` launched on the rising edge of
``ring_clk``. The idle level is 0 and frames are at least 4 idle bits apart. A
frame has 46 bits, each field most significant bit first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Start, 1
   * - 1 to 4
     - Chip address. Genet-FMT answers to 4'h5.
   * - 5
     - 1 read, 0 write
   * - 6 to 11
     - Register address
   * - 12 to 43
     - Data. In a read the master sends 0 and the chip inserts the value.
   * - 44 to 45
     - Status. The master sends 00 and the addressed chip returns 01 done,
       10 busy (core in reset) or 11 error (no such register).

``ring_out`` is ``ring_in`` delayed by exactly 8 ring cycles, so bit i of a
frame that enters on edge t leaves on edge t + 8. In a frame addressed to this
chip the status field is replaced, and so is the data field of a read. Other
frames pass unchanged. A read samples the register after the address has been
received, and a write takes effect after its last data bit. A read of an
address with no register returns data 0 and status error. A write to a
read-only register is ignored and answered done.

A frame is judged as its register address (bit 11) arrives and, for a write,
again as its last data bit (bit 43) arrives. It is answered busy if the core
is in reset then and was one ring cycle before. It may get busy or done if the
core reset was asserted within that ring cycle or released within the 4 ring
cycles before. Otherwise it goes on. A core reset asserted after a frame's
last judgement gives busy, or done with the read value and the effect of
before the reset. A frame answered busy has no effect, and the data of a read
answered busy is not valid.

``ring_irq`` is high while any bit of IRQ_STATUS & IRQ_MASK is set. It follows
a change within 4 ring cycles.

Registers
---------

Registers are 32 bits in the ``clk`` domain. Unused bits read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - IDENT
     - RO
     - 0x4746_0001
   * - 0x01
     - CONTROL
     - RW
     - Stream enable, flush and BIST start
   * - 0x02
     - STATUS
     - RO
     - Half states, link, FIFO, BIST and pipeline state
   * - 0x03
     - ERROR
     - W1C
     - Error flags
   * - 0x04
     - RECORD_COUNT
     - RO
     - Record entries logged since the core reset, truncated ones included
   * - 0x05
     - MARK_COUNT
     - RO
     - Filemark and access point entries logged since the core reset
   * - 0x06
     - DATASET_COUNT
     - RO
     - Datasets closed since the core reset
   * - 0x07
     - BIST_CONTROL
     - RW
     - Macro mask and fault injection
   * - 0x08
     - BIST_RESULT
     - RO
     - Done and one fail bit per macro
   * - 0x09
     - IRQ_STATUS
     - W1C
     - Interrupt events
   * - 0x0A
     - IRQ_MASK
     - RW
     - Interrupt enables

The counters are 32 bits and wrap.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Field
     - Bits
     - Reset
     - Function
   * - CONTROL.STREAM_ENABLE
     - [0]
     - 1
     - 0 stops FIFO reads, so the FIFO fills and credits stop
   * - CONTROL.FLUSH
     - [1]
     - 0
     - Write 1 to request a flush. Reads 1 until the flush is done or dropped.
   * - CONTROL.BIST_START
     - [2]
     - 0
     - Write 1 to start BIST. Reads 1 while BIST is pending or running.
   * - STATUS.HALF_A
     - [1:0]
     - 0
     - Half A state
   * - STATUS.HALF_B
     - [3:2]
     - 0
     - Half B state
   * - STATUS.LINK_UP
     - [4]
     - 0
     - Credits can be returned and ingress words are accepted
   * - STATUS.FIFO_EMPTY
     - [5]
     - 1
     - The FIFO read side sees no word
   * - STATUS.BIST_BUSY
     - [6]
     - 0
     - March C- is running
   * - STATUS.PIPELINE_EMPTY
     - [7]
     - 1
     - No word that left the FIFO is still on its way to a bank or table,
       and no table copy is running. Bytes of an open record that wait for
       the rest of their buffer word do not count.
   * - ERROR.PROTOCOL
     - [0]
     - 0
     - A word was dropped as a protocol error
   * - ERROR.TRUNCATED
     - [1]
     - 0
     - A record was ended by an ingress reset
   * - ERROR.BIST_REFUSED
     - [2]
     - 0
     - BIST was refused because a half was not free
   * - ERROR.OVERRUN
     - [3]
     - 0
     - An ingress word arrived with the FIFO full
   * - BIST_CONTROL.MASK
     - [9:0]
     - 0x3FF
     - Macros to test: bank i is bit i, table A bit 8, table B bit 9
   * - BIST_CONTROL.INJECT
     - [25:16]
     - 0
     - Invert one expected bit on every compare of the marked macros, so
       their FAIL bits must set
   * - BIST_RESULT.FAIL
     - [9:0]
     - 0
     - A compare failed on that macro
   * - BIST_RESULT.DONE
     - [31]
     - 0
     - The last BIST run has ended
   * - IRQ_STATUS.DATASET_CLOSED
     - [0]
     - 0
     - Sets when a half closes
   * - IRQ_STATUS.ERROR
     - [1]
     - 0
     - Sets on every error event, also when its ERROR bit is already set
   * - IRQ_STATUS.BIST_DONE
     - [2]
     - 0
     - Sets when BIST ends
   * - IRQ_MASK
     - [2:0]
     - 0
     - Enables for the IRQ_STATUS bits

Writing 0 to FLUSH or BIST_START has no effect, and neither does writing 1
while the same request is pending. MASK and INJECT are taken when BIST starts
to run, so a write during a run applies to the next one.

BIST
----

A write of 1 to BIST_START holds the FIFO read side at once. Once the
pipeline, the bank write registers and the table copy are empty, BIST runs if
both halves are free. Otherwise BIST_START clears, ERROR.BIST_REFUSED sets and
FIFO reads resume. A run clears BIST_RESULT, sets BIST_BUSY and tests each
macro selected by MASK in turn, banks 0 to 7 first, then table A and table B.
Each macro gets March C- with a solid and a checkerboard background, about
20,500 cycles for a bank and 10,300 for a table. At the end DONE sets,
BIST_START and BIST_BUSY clear and IRQ_STATUS.BIST_DONE sets. FIFO reads
resume two cycles later. The macros' contents are changed and both halves stay
free.

While BIST is pending or running the host is stopped by its credits, and no
ingress word is lost.

Resets
------

Each reset pad is asserted asynchronously and released through a two-stage
synchronizer in its own domain, so the domain leaves reset on the second
rising edge of its clock after the pad rises. One domain's reset reaches the
logic of another domain only as a level through a synchronizer, and is
applied there synchronously. No port accepts a transfer while its domain, or
the core behind it, is in reset.

A reset pad acts asynchronously, so a low pulse of any width resets its
domain in full, even one that no clock edge sees.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Effect
     - First cycles after the pad rises
   * - ``ingress_rst_n``
     - The ingress port, the credit count and the FIFO write side reset. The
       FIFO read side is cleared, so words not yet taken are lost. If bytes
       of a record had left the FIFO, that record ends with them and their
       CRC, its entry has the truncated bit and ERROR.TRUNCATED sets. The
       core and egress go on.
     - ``ingress_credit`` is low. Words on the first two edges are dropped.
       The 32 credits start within 40 ``ingress_clk`` cycles once the core
       is also out of reset (the FIFO read side settles and its state
       crosses back before the first credit).
   * - ``rst_n``
     - Every ``clk`` register resets and both halves are free, so an open
       record, unsent datasets and a dataset being sent are lost. Dataset
       numbers and counters restart from 0. The FIFO is cleared from both
       sides. If a credit was returned since the last ingress reset, the link
       stays down until the next ingress reset, because the host may still
       hold credits.
     - Egress outputs are low. The restart marker is launched on the third
       rising edge of ``clk`` after the pad rises. Ring frames get busy or
       done as Ring describes.
   * - ``ring_rst_n``
     - The ring port resets and a frame in flight is lost. Registers keep
       their values. A request already passed to the core completes there and
       its answer is dropped. A read is passed to the core on the ring edge
       after the one that samples its bit 11, and a write on the edge after
       the one that samples its bit 43. A ring reset asserted within one
       ``clk`` cycle after that edge may or may not stop the request.
     - ``ring_out`` and ``ring_irq`` are low. ``ring_out`` again carries
       ``ring_in`` delayed by 8 cycles, but no frame is decoded until the
       port has seen ``ring_in`` low for 48 consecutive ring cycles, counted
       from the third rising edge of ``ring_clk`` after the pad rises.

A frame can be longer than the ring's delay line, so after a reset in
mid-frame the rest of that frame would look like a new one. A frame holds at
most 45 low bits after its start bit, so 48 low cycles in a row can only lie
between frames. The ring master keeps ``ring_in`` low for at least 56 ring
cycles after it releases ``ring_rst_n``, which covers the reset synchronizer and
the count.

At power-on the resets can be released in either order. No credit has been
returned then, so the link comes up once both sides are out of reset.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - W1C write and hardware set of the same bit in one cycle
     - The bit stays set.
   * - Counter read in the cycle it increments
     - The old value is read.
   * - Flush while a record is open, including one that spans into the next
       half
     - The half that holds the record's last CRC byte closes after the
       record's entry.
   * - Flush and a full data area or table at the same boundary
     - One close. The flush is done.
   * - Flush written in the cycle a previous flush completes
     - The new flush is kept and then acts as a flush written at that moment.
   * - Flush while STREAM_ENABLE is 0 and a record is open
     - The flush waits for the record end, which leaves once the stream is
       enabled again.
   * - Ingress reset while a flush waits for a record end
     - The truncation ends the record and the flush closes the half after
       its entry.
   * - Ingress reset while a record's end waits under the release rule
     - The record end is lost in the FIFO. The record is truncated after the
       data words that had left.
   * - BIST start with records in the FIFO or pipeline
     - FIFO reads stop, the pipeline drains into the buffer, and BIST runs
       only if both halves are then free. No record is lost either way.
   * - FLUSH and BIST_START in one write
     - The flush is taken first. BIST is refused if the flushed half is not
       free after the drain.
   * - Flush during BIST
     - Both halves are free and no record is open, so the flush is dropped
       when BIST ends. FLUSH reads 1 until then.
   * - Egress credit in the cycle a word goes out
     - The credit adds and the word subtracts, so the count is unchanged.
   * - Ingress word in the cycle a credit is returned
     - They are independent. The word uses a credit the host already held,
       and the host can use the new one from its next cycle.
   * - Truncated record that needs the next half for its CRC
     - The truncation waits until that half can take a span. The six-cycle
       CRC rule applies only to records ended by a record end word.
   * - Flush after a span into a half that is still draining
     - The flush waits until that half has been sent and opens, and then
       closes it.
   * - Ring write to CONTROL and the hardware clearing FLUSH or BIST_START
     - The hardware clear applies to the earlier request and a new 1 starts a
       new one.

Test vectors
------------

``tests/cases/vectors_ingress.hex`` and ``tests/cases/vectors_egress.hex`` are
generated by ``tests/cases/make_vectors.py`` from the model,
with a fixed seed. They carry no comment line because the testbench reads them
with ``$readmemh``. The ingress file has one word per line as 9 hex digits,
bit 32 being ``ingress_control``. The egress file has every expected egress
word, bit 32 being ``egress_first``.

The stream holds three datasets:

* records of 1 to 200 bytes, filemarks and access points until the data area
  is full, with the last record's CRC spanning into half B (one byte in A,
  three in B),
* short records and marks up to a full table of 511 entries,
* 100 more records, which the final flush closes.

The ``vectors`` run sends the ingress words in order at pad rate, waiting for
credits. When STATUS.FIFO_EMPTY and STATUS.PIPELINE_EMPTY read 1 it writes
CONTROL.FLUSH, and it compares every egress word with the file. The model's
command line gives the same egress file from any ingress file, with a flush at
the end.

.. code-block:: sh

   python3 model/genet_model.py INGRESS_HEX EGRESS_HEX

The model's own cases are in ``tests/cases/model`` and run with
``python3 -m unittest discover -s tests -p 'test_*.py'``.
