Design review
=============

The plan was reviewed before design work against the requirements, and
reviewed again after the first fixes. Every finding below was shown with a
failing case, and the plan and the interface specification carry its fix.
R1 to R11 are from the first review and R12 to R17 from the second. Results
on RTL are those of the testbench and its RTL assertions in the full sign-off
run ``rebuild`` (release 1.0, ``make signoff`` from an empty folder and ``signoff run --release`` at commit
18b0583, on databases equal to those of run ``closing``), which passed the bench, coverage and mutant checks. Results on the layout come from the same run's timing, crossings
and gate-level checks and from the project's own netlist scripts.

R18 to R20 are from a review of the release 1.2 change, in which a span may
enter a half that egress is still sending, the egress credit count holds at
255, and ring requests keep their answer and their effect across a core
reset. That review worked bank port use, the merge window, the six-cycle CRC
rule, table entries against the copy, half states, flushes, filemarks, BIST
starts and truncations near the end of a data area, clock gating, and the
rate at record lengths of 64 bytes and more with LANES 8 and 4, and found no
fault in the RTL. Its three findings are in the testbench and the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 12 28 6 24 18 8

   * - ID
     - Title
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - CRC late when the tail and CRC touch three words
     - A 1-byte record at byte 0, then a 64-byte record at byte 5 from a
       backlog. The last beat and the CRC need words 7, 8 and 9 of bank 0, so
       the CRC reaches the SRAM at E7.
     - high
     - A record's last data word travels as a beat of its own, so the tail
       and CRC touch at most two words.
     - RTL assertion of the six-cycle rule, sweep run
     - pass on RTL
   * - R2
     - Span holds the CRC behind a draining half
     - Full load, 64-byte records. A dataset ends just after a record's data,
       and the CRC waits about 500 cycles for egress to free the next half.
     - high
     - The words that end a record leave the FIFO only if the record and its
       CRC fit in the open half or the next half is free.
     - RTL assertion of the six-cycle rule in the workload run, spans run
     - pass on RTL
   * - R3
     - Bank write register claimed twice
     - Back-to-back 9-byte records from a backlog. A record-end word and the
       next record's first full word are due in the register on one edge.
     - medium
     - A waiting record-end word merges with the next write to the same word,
       with the byte masks ORed.
     - RTL assertion of one write a cycle per bank port, sweep and backlog
       runs
     - pass on RTL
   * - R4
     - Egress or table copy before the last write
     - A flush with one 3-byte record closes the half while word 0 is still
       in the bank write register.
     - medium
     - A half counts as closed once its last write has reached the SRAM.
     - flush run, compared with the model
     - pass on RTL
   * - R5
     - Stale bytes in the last used word
     - A flush after a 1-byte record sends bytes 5 to 7 of word 1 from the
       previous dataset, or X in a netlist simulation.
     - medium
     - Egress sends every byte at and past the bytes used as zero.
     - flush run on RTL and on the netlist from random and all-ones starts
     - pass on RTL; pass on the synthesized and final netlists from three
       random starts and all ones (gatesim, 22 of 22)
   * - R6
     - BIST started while the host holds credits
     - Both halves free, the host holds 32 credits, BIST starts and a record
       sent during BIST is written through disabled ports and lost.
     - high
     - The FIFO read side is held from BIST start until two cycles after its
       end.
     - bist run
     - pass on RTL
   * - R7
     - Ingress link stays down after power-on
     - The host releases the ingress reset before the core reset. No credit
       was returned, yet the link waited for another ingress reset.
     - high
     - The link stays down after a core reset only if credits were returned
       since the last ingress reset.
     - resets run, both release orders
     - pass on RTL
   * - R8
     - Ten macros in BIST at once
     - Parallel March C- draws about 91 mW from the macros against about
       11 mW at full load, beyond what the IR limit assumes.
     - high
     - BIST runs one macro at a time, selected by a mask.
     - bist run, power scripts on the BIST activity, final-netlist BIST
       simulation of all ten macros
     - bist run passes on RTL; BIST core power is 80.9% of full load (23.297
       against 28.782 mW) on the final netlist with extracted parasitics, and
       all ten macros pass in the final-netlist simulation
   * - R9
     - Two-word FIFO reads break the Gray pointer
     - A read of two words moves one Gray pointer from 0 to 2, so the
       synchronizer can capture 3 and return a credit too many.
     - high
     - Even and odd FIFOs of 16 words with a Gray pointer each, one step a
       cycle at most.
     - RTL assertion of one Gray step a cycle, backlog run, sign-off
       clock-domain crossing check
     - pass on RTL; crossings check passes (12 of 12) on the final netlist
   * - R10
     - ``ingress_credit`` output budget
     - Slow corner, gated and balanced clock: 5.02 ns with derates against
       4.70 ns allowed.
     - medium
     - The credit register is clocked ahead of the ingress root gate and its
       pad sits next to ``ingress_clk``.
     - sign-off timing, output budget and setup at the slow corner
     - met: ``ingress_credit`` arrives 4.266 ns after the ``ingress_clk``
       pin edge at the slow corner, 0.434 ns inside its budget, with the
       register clocked at 0.735 ns
   * - R11
     - Macro input hold on a balanced tree
     - Every one of the 1,250 macro inputs misses its 1.0 ns hold by about
       0.7 ns, about 2,500 delay cells with the BIST inputs.
     - medium
     - The macro clock pins are built about 1 ns ahead of their write and
       read registers.
     - sign-off timing, hold at both corners, hold buffer count in the run
       record
     - met on every macro input at every corner. The SRAM clock pins lead
       their registers by 0.89 to 1.00 ns at the slow corner (run ``close``), and
       426 of the final database's 2,142 hold cells sit on SRAM inputs
   * - R12
     - Credits counted twice at the egress restart
     - A core reset while egress credits are in flight. The write channel
       grants again on the marker, the chip also counts the late credits, and
       the write channel's buffer overflows.
     - high
     - The chip ignores ``egress_credit`` for 32 cycles after the marker and
       starts from zero, and the write channel grants nothing in that time.
     - resets run, core reset in mid-egress with credits in flight
     - pass on RTL
   * - R13
     - Another domain's reset applied asynchronously
     - An ingress reset clears the FIFO write pointers at once while the core
       samples them through their synchronizers. Several Gray bits change in
       one step, so the read side can take words that were never written.
     - high
     - A reset reaches another domain only as a synchronized level and is
       applied there synchronously.
     - resets run, each reset alone in mid-traffic, sign-off clock-domain
       crossing check
     - pass on RTL; crossings check passes (12 of 12) on the final netlist
   * - R14
     - Payload decoded as a frame after a ring reset
     - A ring reset in mid-frame. After release the rest of the frame's data
       bits look like a start bit and a write to this chip.
     - high
     - The held request address and data are not reset, so a pending request
       completes with stable data. No frame is decoded until ``ring_in`` has
       been low for 48 ring cycles.
     - ring run, ring reset in mid-frame, then every register read back
     - pass on RTL
   * - R15
     - Six-cycle count starts at the record end word
     - The host sends a record's last data word and its record end some
       cycles apart. Counted from the record end, the CRC can follow the last
       byte by more than six cycles. Counted from the last data word, the CRC
       cannot be finished before the record end arrives.
     - medium
     - E0 is the edge at which the last data word and the record end leave
       the FIFO together, and a data word leaves only when its successor is
       visible.
     - RTL assertion of the six-cycle rule, sweep run
     - pass on RTL
   * - R16
     - CRC trapped by a close on a full table or a flush
     - A record end released because the record fits, while the 511th entry
       is still in flight or a flush was accepted. The half closes first and
       the CRC waits for a busy half.
     - high
     - The release rule counts entries in flight and holds a record end while
       a close is pending ahead of it.
     - spans, flush and vectors runs, RTL assertion of the six-cycle rule
     - pass on RTL
   * - R17
     - BIST start with a record in the pipeline
     - BIST starts while a record is between the FIFO and the buffer, both
       halves looked free, and the record is lost.
     - high
     - BIST start holds the FIFO, drains the pipeline, and only then checks
       that both halves are free.
     - bist run, BIST started while the host keeps sending
     - pass on RTL
   * - R18
     - The bench's reference cannot settle a truncated record whose entry
       lies in the next half
     - Half B is 10 bytes short of full while half A drains. Three words of
       a record leave, 10 bytes go to B and 2 to A, and an ingress reset then
       truncates the record. The chip closes B full and logs the truncated
       entry at offset 6 of A, as specified. The reference settles a
       truncation only from the entries of the dataset being built, so it
       expects B to end at byte 30710 and reports mismatches.
     - low
     - None in release 1.2. The case is listed open, and the bench has no run
       that reaches it.
     - none
     - open
   * - R19
     - Throughput derived for LANES 8 only
     - With LANES 4 a 64-byte record takes 16 packer cycles, not 9, and a
       32-word backlog clears in about 512 cycles rather than 16.
     - low
     - The plan gives the LANES 4 figures and rests the rate on ingress
       filling a half in at most 8014 of 8192 cycles.
     - rates and workload measurements with LANES 4, outside the bench
     - 400.00 MB/s at 64, 65 and random lengths
   * - R20
     - PIPELINE_EMPTY set while span bytes wait in the merge window
     - A data beat spans 2 bytes into a draining half. STATUS reads
       PIPELINE_EMPTY 1 while the bytes wait in the rotator until that half
       opens, up to about 6000 cycles.
     - low
     - The specification says that bytes of an open record waiting for the
       rest of their word do not count. Counting them would hold a BIST start
       whenever a record pauses mid-word.
     - specification text
     - no RTL change
