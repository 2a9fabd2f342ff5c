Release 1.2
===========

Release 1.2 mends five faults of release 1.1, each seen in RTL simulation at the chip pins with LANES 8 and
LANES 4. The RTL, the testbench and the documents changed. The flow, constraints, outline and targets are
those of release 1.1, and the layout was built again from an empty folder with them.

Faults and mends
----------------

Each fault got a test in the bench that fails on the RTL of release 1.1 (commit d759b6e, bench 14 of 17) and
passes on the mended RTL (commit bed4a51, bench 17 of 17).

.. list-table::
   :header-rows: 1
   :widths: 16 30 28 26

   * - fault
     - cause
     - mend
     - test, and its failure before the mend
   * - credit sampled on edge m+33 after the restart marker lost
     - ``egress_port`` loaded 33 into ``quiet_count`` on the marker edge and counted down from the next edge,
       so edges m+1 to m+33 were ignored.
     - ``QUIET_CYCLES`` is 32. The credit of edge m+33 is the first that counts.
     - ``resets`` run: a single credit on edges m-2 to m+35, then a dataset on the credit of m+33 and 8191
       more. Before: "single credit sampled on edge m+33 after the marker: 0 egress words, expected 1" and
       8191 words of 8192.
   * - egress credit count wrapped past 255
     - ``credit_count`` added a taken credit without a limit, and the assertion ``credit_limit`` forbade a
       256th credit, which the interface allows.
     - The count holds at 255 and a further credit is lost. The assertion became two checks that the count
       neither wraps nor underflows.
     - ``rates`` run: 256 and then 400 credits with no closed half, then a one-record flush. Before: the
       assertion ``credit_limit`` stopped the run; with assertions off, 0 words of 255.
   * - egress idle 14 cycles before a dataset whose data area ends inside a record word
     - A word that would cross byte 30719 waited in the FIFO until the next half was free, so the half could
       close only after the other half had been sent. The close, the hand-off and the read pipeline then
       cost 14 cycles.
     - A span may enter a draining half once egress has issued every read of that half's first bank and
       its table copy has ended (``early_words_read``, ``span_free``). The half opens, rather than becoming
       free, when its last word is sent (``span_held``). A flush leaves only with the pipeline idle and
       waits while the fill half holds such a span.
     - ``rates`` run: 65-byte and random 64 to 2000-byte records, host sending whenever it holds a credit,
       a credit every cycle. Before: 399.54 and 399.77 MB/s, gaps of 14 cycles.
   * - ring read in flight at a core reset answered done with data 0
     - ``answer_data`` was cleared by the core reset after the core had acknowledged, and the ring side,
       whose synchronizer had already taken the acknowledge, loaded the cleared word.
     - The core reset no longer clears ``answer_data``. The word changes only on the next read, so the
       qualified crossing entry for ``*.answer_data*`` holds.
     - ``ring`` run: an IDENT read with ``rst_n`` falling 81 to 156 ns after the edge that samples bit 11,
       16 points. Before: done with 0x0000_0000 at 16 of 16.
   * - ring write pending at a core reset took effect after it
     - ``armed`` set on any edge at which the request's synchronizer read low, which it does while it fills
       after the reset, so a request still high from before the reset passed as a new access.
     - ``armed`` sets only once the synchronizers are primed, as the overrun toggle already did.
     - ``ring`` run: a BIST_CONTROL write with ``rst_n`` falling 1 to 71 ns after the edge that samples bit
       43, for 20 and 12 cycles, 30 points. Before: BIST_CONTROL kept the written value at 30 of 30.

The rate figures of the ``rates`` run, the ``workload`` run and the lowest of them are printed as
``egress_mbps_65``, ``egress_mbps_random``, ``egress_mbps`` and ``egress_mbps_min``. Before the mend, the
``rates`` run could judge only one of its six dataset boundaries, because the next half closed only after the
previous dataset had ended.

.. list-table::
   :header-rows: 1

   * - record lengths
     - release 1.1
     - release 1.2
   * - 64 bytes (``workload``)
     - 400.00 MB/s
     - 400.00 MB/s
   * - 65 bytes (``rates``)
     - 399.54 MB/s
     - 400.00 MB/s, no idle cycle at a dataset boundary
   * - random, 64 to 2000 bytes (``rates``)
     - 399.77 MB/s
     - 400.00 MB/s, no idle cycle at a dataset boundary

The same measurements were repeated outside the bench with ``LANES`` set to 4 on ``genet_core``, and with
lengths of 65 and 67 bytes and random ones in the ``workload`` run: 400.00 MB/s each, against 399.54 to
399.77 MB/s on the RTL of release 1.1. The whole bench also passed with LANES 4 (packer 400 MB/s).

A review of the change worked the span into a draining half through bank ports, the merge window, the
six-cycle CRC rule, table entries against the copy, flushes, filemarks, BIST starts, truncations and clock
gating, and found no RTL fault (*Design review*, R18 to R20). It found one weakness of the bench, R18, which
stays open: the reference cannot settle a truncated record whose entry lies in the next half.

Runs
----

The runs went at 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - result
   * - ``trial_1_2``
     - every stage from an empty folder in the project's checkout, started at 10:44 on 2026-12-23 with the
       RTL of commit bed4a51 before it was committed; then ``make views`` and ``signoff run --only
       timing,crossings``
     - timing and crossings passed: setup +0.291 ns, hold +0.085 ns. Its views were committed (55dd762).
       Own power figures, hold cells, the layout picture and the pinout were taken from it.
   * - ``rebuild_1_2``
     - a clean clone at commit 55dd762 with ``build/`` linked to an empty folder, ``make signoff
       THREADS=8`` from 11:54
     - ``SIGNOFF PASS genet_fmt: 30 passed; not applicable: frozen, levels, faults, record``, with
       ``lock`` compared, ``rebuilt`` 7 of 7 and every own check passing (scan 32 of 32, four-state, BIST
       10 of 10 with the injected fail, power states, gating 97.1%, SRAM enables, drop 3.77 and 6.81 mV).
       DRC took 2,378 s.
   * - ``release_1_2``
     - ``make release THREADS=8`` in the same clone at commit 72e674e, which adds the record
     - ``SIGNOFF PASS genet_fmt: 31 passed; not applicable: frozen, levels, faults``, record 20 of 20,
       DRC 1,292 s.

The databases of ``trial_1_2`` and ``rebuild_1_2`` are equal by SHA-256 from ``3_place.odb`` through
``6_final.odb`` and ``6_final.def``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - release 1.1 (``rebuild_1_1``)
     - release 1.2 (``rebuild_1_2``)
   * - worst setup, func and bist (slow)
     - +0.549 ns
     - +0.291 ns (``ingress_credit`` output)
   * - worst hold, every mode (fast)
     - +0.078 ns
     - +0.085 ns (bank 1 data register to its macro)
   * - port skew on clk, func and bist / shift (slow)
     - 0.235 / 1.356 ns
     - 0.218 / 0.244 ns
   * - ``clock_skew_ns``
     - 2.093 ns
     - 2.221 ns
   * - standard cells, area
     - 23,824, 494,830 um2
     - 23,930, 496,801 um2
   * - flops
     - 4,447
     - 4,451
   * - hold cells (``make hold-cells``), on shift links
     - 475, 72
     - 488, 81
   * - full-load standard-cell power (``scripts/power_figures``)
     - 25.322 mW
     - 25.257 mW
   * - idle, quarter, BIST
     - 14.4%, 37.0%, 75.6%
     - 13.9%, 36.5%, 75.6%
   * - mutants caught, all and control draws
     - 27 of 30, 16 of 20
     - 26 of 30, 17 of 20

The setup worst path is the credit register that the ingress pad clocks ahead of the tree. In shift the
worst port register is now ``u_table_b.byte_mismatch[0]_reg`` at 0.244 ns, where release 1.1 had
``stage_valid[3]_reg`` on the egress lead branch at 1.356 ns. Neither change was analysed further.

Not run or not met
------------------

- The mutant draw moved with the edited expressions. Survivors 0, 2, 26 and 29 are new; 0, 26 and 29 change
  clock-gate enables only, and 2 leaves unreset a register that the priming after a core reset overwrites. No
  test was written for them, and the bar of 26 of 30 is met exactly.
- R18 of the review stays open: the bench's reference cannot settle a truncated record whose entry lies in
  the next half.
- LANES 4 was run by hand only. The rates run used seed 1 and a 10 ns period, and the ingress clock at the ends
  of its range was not tried.
