  // FULL LOAD
  task automatic test_workload();
    longint cycles;
    real rate;
    start_chip(1);
    while (wc_datasets_received < 4 && clk_cycle < 120000) begin
      if (host_word_queue.size() < 40)
        send_record(64);
      else
        @(negedge ingress_clk);
    end
    if (wc_datasets_received < 4) begin
      report_error("fewer than four datasets under full load");
    end else begin
      cycles = wc_last_cycle[3] - wc_first_cycle[1] + 1;
      rate = 400.0 * 3.0 * real'(DATASET_WORDS) / real'(cycles);
      $display("egress sent datasets 2 to 4 in %0d core cycles", cycles);
      $display("FIGURE egress_mbps %0.2f", rate);
    end
    final_checks(32'h0);
  endtask

  // PACKER DRAINING A FIFO BACKLOG
  // The release of STREAM_ENABLE starts the packer on a full FIFO, and the close of a half that the backlog
  // completes starts egress. Two backlogs of 32 and 2 words take the same fixed latency, so the difference of
  // their times is the packing time of the extra 120 bytes.
  task automatic measure_backlog(output longint cycles);
    logic [1:0] status;
    logic [31:0] echo;
    int ticket;
    int marks;
    int first;
    longint limit;
    marks = ring_marks;
    first = wc_first_cycle.size();
    ticket = ring_send(CHIP_ADDRESS, 0, CONTROL, 32'h1, 1, 43);
    ring_collect(ticket, status, echo);
    if (status !== 2'b01)
      report_error("stream enable write not answered done");
    limit = clk_cycle + 4000;
    while (wc_first_cycle.size() == first && clk_cycle < limit)
      @(negedge clk);
    if (wc_first_cycle.size() == first || ring_marks != marks + 1) begin
      report_error("no dataset after the backlog was released");
      cycles = 0;
    end else begin
      cycles = wc_first_cycle[first] - ring_mark_clk_cycle;
    end
  endtask

  task automatic test_backlog();
    logic [31:0] value;
    int stalled;
    longint long_backlog;
    longint short_backlog;
    real rate;
    start_chip(1);

    // both halves busy, FIFO full
    wc_hold = 1;
    stalled = 0;
    while (stalled < 300 && clk_cycle < 30000) begin
      if (host_word_queue.size() < 40)
        send_record(random_range(1, 12));
      @(negedge ingress_clk);
      if (host_credits == 0 && host_word_queue.size() > 0)
        stalled++;
      else
        stalled = 0;
    end
    reg_read(STATUS, value);
    if (value[1:0] < 2'd2 || value[3:2] < 2'd2 || value[5])
      report_error($sformatf("host stalled but STATUS %08h does not show both halves busy and the FIFO filled", value));
    wc_hold = 0;
    wait_quiet();
    request_flush();
    wait_datasets();

    // 32-word backlog that completes a half
    void'(fill_until(0, 128));
    wait_quiet();
    reg_write(CONTROL, 32'h0);
    send_record(124);
    wait_host_idle();
    wait_clk(40);
    measure_backlog(long_backlog);

    // 2-word backlog that completes the other half
    void'(fill_until(0, 8));
    wait_quiet();
    reg_write(CONTROL, 32'h0);
    send_record(4);
    wait_host_idle();
    wait_datasets();
    wait_clk(40);
    measure_backlog(short_backlog);

    $display("backlog release to egress: %0d cycles for 128 bytes, %0d cycles for 8 bytes", long_backlog, short_backlog);
    if (long_backlog <= short_backlog) begin
      report_error("the larger backlog did not take longer to pack");
    end else begin
      rate = 120.0 * 1000.0 / (real'(long_backlog - short_backlog) * period_ns);
      $display("FIGURE packer_mbps %0.1f", rate);
    end
    final_checks(32'h0);
  endtask

  // IDLE WITH THE RING POLLING STATUS
  task automatic test_idle();
    start_chip(0);
    repeat (20)
      reg_check(STATUS, STATUS_IDLE, "status while idle");
    if (wc_words_received != 0)
      report_error("egress words while idle");
    final_checks(32'h0);
  endtask

  // QUARTER LOAD
  task automatic test_quarter();
    start_chip(1);
    host_pace = 4;
    while (wc_datasets_received < 1 && clk_cycle < 100000) begin
      if (host_word_queue.size() < 40)
        send_record(64);
      else
        @(negedge ingress_clk);
    end
    final_checks(32'h0);
  endtask

  // SHORT RECORDS AT EVERY OFFSET
  // A pad record moves the offset to the wanted byte within the 8-byte word.
  function automatic int align(input int at, input int residue);
    int pad;
    pad = ((residue - at - 4) % 8 + 16) % 8;
    if (pad == 0)
      pad = 8;
    send_record(pad);
    return at + pad + 4;
  endfunction

  task automatic backlog_burst(input int lengths[$]);
    reg_write(CONTROL, 32'h0);
    foreach (lengths[i])
      send_record(lengths[i]);
    wait_host_idle();
    wait_clk(20);
    reg_write(CONTROL, 32'h1);
  endtask

  task automatic test_sweep();
    int at;
    int burst[$];
    int words;
    int pad;
    start_chip(1);
    at = 0;

    // tail and CRC over three words (R1), from a backlog at half byte 0
    burst = '{1, 64};
    backlog_burst(burst);
    at += 5 + 68;

    // pad rate
    for (int length = 1; length <= 16; length++)
      for (int residue = 0; residue < 8; residue++) begin
        at = align(at, residue);
        send_record(length);
        at += length + 4;
      end
    wait_host_idle();

    // from a backlog, up to 32 words a burst
    burst.delete();
    words = 0;
    for (int length = 1; length <= 16; length++)
      for (int residue = 0; residue < 8; residue++) begin
        pad = ((residue - at - 4) % 8 + 16) % 8;
        if (pad == 0)
          pad = 8;
        if (words + (pad + 3) / 4 + 1 + (length + 3) / 4 + 1 > 32) begin
          backlog_burst(burst);
          burst.delete();
          words = 0;
        end
        burst.push_back(pad);
        burst.push_back(length);
        words += (pad + 3) / 4 + 1 + (length + 3) / 4 + 1;
        at += pad + 4 + length + 4;
      end
    backlog_burst(burst);

    // back to back 9-byte and 1-byte records (R3)
    for (int round = 0; round < 2; round++) begin
      at = align(at, 3 * round + 1);
      burst.delete();
      repeat (8)
        burst.push_back(9);
      backlog_burst(burst);
      at += 8 * 13;
      burst.delete();
      repeat (16)
        burst.push_back(1);
      backlog_burst(burst);
      at += 16 * 5;
    end

    // record end 20 cycles after the last data word (R15)
    for (int length = 1; length <= 16; length++)
      for (int residue = 0; residue < 8; residue += 3) begin
        at = align(at, residue);
        send_record(length, 20);
        at += length + 4;
      end
    $display("sweep packed %0d bytes", at);
    final_checks(32'h0);
  endtask

  // SPANS, FULL TABLES AND MARKS
  task automatic wait_stall(input int cycles);
    int stalled;
    longint limit;
    stalled = 0;
    limit = clk_cycle + 40000;
    while (stalled < cycles && clk_cycle < limit) begin
      @(negedge ingress_clk);
      if (host_credits == 0 && host_word_queue.size() > 0)
        stalled++;
      else
        stalled = 0;
    end
    if (stalled < cycles)
      report_error("the host never stalled behind the busy halves");
  endtask

  task automatic test_spans();
    logic [31:0] value;
    int at;
    start_chip(1);

    // record data ends one byte before the end of the data area, so the CRC splits 1 and 3
    void'(fill_until(0, 65));
    send_record(64);
    wait_host_idle();

    // egress credits held at the close (R2); the next record's CRC belongs to a half that is still full
    wc_hold = 1;
    void'(fill_until(3, 64));
    send_record(64);
    repeat (10)
      send_record(64);
    wait_stall(500);
    reg_read(STATUS, value);
    if (value[1:0] < 2'd2 || value[3:2] != 2'd1 || value[5])
      report_error($sformatf("STATUS %08h: with egress credits held, half A must stay busy and half B open", value));
    wc_hold = 0;

    // CRC wholly in the next half, then data that crosses into the next half
    at = 4 + 10 * 68;
    void'(fill_until(at, 100));
    send_record(150);

    // table full with 510 four-byte records while the other half drains (R16)
    repeat (510)
      send_record(4);
    repeat (5)
      send_record(4);

    // close on a flush with 510 entries while the other half drains
    for (int index = 0; index < 255; index++) begin
      send_mark(index % 2 == 1);
      if (index < 250)
        send_record(4);
    end
    wait_quiet();
    request_flush();

    // filemark at byte 0 of a half, and a filemark as the 511th entry
    send_mark(0);
    for (int index = 0; index < 254; index++) begin
      send_record(random_range(1, 20));
      send_mark(index % 3 == 0);
    end
    send_record(8);
    send_mark(0);
    final_checks(32'h0);
  endtask

  // FLUSHES
  task automatic race_flush(input int length, input int delay, inout int caught);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [1:0] status;
    logic [31:0] echo;
    int ticket;
    int marks;
    wait_datasets();
    reg_read(DATASET_COUNT, count_before);
    marks = ring_marks;
    ticket = ring_send(CHIP_ADDRESS, 0, CONTROL, 32'h3, 1, 40);
    while (ring_marks == marks)
      @(negedge ring_clk);
    wait_ingress(12 + delay);
    send_record(length);
    reference.push_flush();
    ring_collect(ticket, status, echo);
    if (status !== 2'b01)
      report_error("flush write not answered done");
    wait_control_clear(1, 100);
    reg_read(DATASET_COUNT, count_after);
    if (count_after != count_before) begin
      caught++;
    end else begin
      wait_quiet();
      request_flush();
    end
    wait_datasets();
  endtask

  // The other half is held busy, so the record end may leave only while no flush is accepted
  task automatic race_flush_busy(input int delay);
    logic [1:0] status;
    logic [31:0] echo;
    int ticket;
    int marks;
    int group;
    send_record(10);
    wait_quiet();
    wc_hold = 1;
    request_flush();
    send_record(12);
    wait_quiet();
    group = reference.new_group();
    reference.push_flush_choice(group, 0);
    marks = ring_marks;
    ticket = ring_send(CHIP_ADDRESS, 0, CONTROL, 32'h3, 1, 40);
    while (ring_marks == marks)
      @(negedge ring_clk);
    wait_ingress(12 + delay);
    send_record(3);
    reference.push_flush_choice(group, 1);
    ring_collect(ticket, status, echo);
    if (status !== 2'b01)
      report_error("flush write not answered done");
    wait_control_clear(1, 100);
    wait_clk(300);
    wc_hold = 0;
    wait_quiet();
    if (reference.content_pending())
      request_flush();
    wait_datasets();
  endtask

  task automatic test_flush();
    int caught;
    logic [31:0] value;
    start_chip(1);

    // flush of an empty half is dropped
    request_flush();
    reg_check(DATASET_COUNT, 32'h0, "datasets after a flush of an empty half");
    wait_clk(100);
    if (wc_words_received != 0)
      report_error("egress words after a flush of an empty half");

    // one byte, so bytes 5 to 7 of word 0 must be zero (R5)
    send_record(1);
    wait_quiet();
    request_flush();
    wait_datasets();

    // a flush dropped with no half open leaves the record that follows in its half
    reference.push_flush();
    reg_write(CONTROL, 32'h3);
    send_record(12);
    wait_host_idle();
    wait_clk(100);
    reg_check(DATASET_COUNT, 32'h1, "datasets after a dropped flush and a record");
    reg_check(CONTROL, 32'h1, "control after a dropped flush");
    wait_quiet();
    request_flush();
    wait_datasets();

    // three bytes, flushed while the record is on its way to the bank (R4)
    caught = 0;
    race_flush(3, -5, caught);
    race_flush(3, -2, caught);
    race_flush(1, 1, caught);
    $display("flush closed the half behind a record in flight %0d times of 3", caught);

    // flush racing a record end while the other half drains (R16)
    race_flush_busy(-3);
    race_flush_busy(1);

    // flush requested while a record is open closes the half at its end
    repeat (3)
      host_push({1'b0, 32'(random_word())}, 0);
    wait_host_idle();
    wait_clk(50);
    reg_write(CONTROL, 32'h3);
    reg_read(CONTROL, value);
    if (value[1] !== 1'b1)
      report_error($sformatf("CONTROL %08h: flush not pending while a record is open", value));
    repeat (2)
      host_push({1'b0, 32'(random_word())}, 0);
    host_push({1'b1, 4'h1, 28'd3}, 0);
    reference.push_flush();
    send_record(10);
    wait_control_clear(1, 100);
    final_checks(32'h0);
  endtask

  // RESETS
  // rst_n rises a quarter cycle after a rising edge of clk, so that the write channel model counts the edges from
  // the release to the marker without a race against its own falling-edge process.
  task automatic release_core_reset_off_edge();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    judge_egress = 1;
  endtask

  // One credit is granted so that it is sampled on rising edge m + offset, m being the edge that launches the marker.
  // A flush then closes a half with one record, and the chip must send a word exactly when that credit counts.
  task automatic probe_quiet_credit(input int offset, input bit whole_dataset);
    longint expected;
    string name;
    name = $sformatf("m%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    wc_hold = 1;
    assert_ingress_reset();
    assert_core_reset();
    wait_clk(12);
    wc_probe_edge = offset;
    wc_probe = 1;
    release_core_reset_off_edge();
    wait_marker(core_resets);
    if (wc_marker_edges != 4)
      report_error($sformatf("restart marker launched on rising edge %0d after rst_n rose, not the third",
                             wc_marker_edges - 1));
    wait_clk(offset + 4);
    wc_probe = 0;
    release_ingress_reset();
    wait_link_up();
    send_record(9);
    wait_host_idle();
    request_flush();
    wait_clk(40);
    expected = offset > 32 ? 1 : 0;
    $display("single credit sampled on edge %s: %0d egress words", name, wc_words_since_marker);
    if (wc_words_since_marker != expected)
      report_error($sformatf("single credit sampled on edge %s after the marker: %0d egress words, expected %0d", name,
                             wc_words_since_marker, expected));

    // rest of the dataset on exactly 8191 more credits
    if (whole_dataset) begin
      wc_grant_budget = DATASET_WORDS - 1;
      wc_hold = 0;
      wait_datasets();
      wait_clk(100);
      if (wc_words_since_marker != DATASET_WORDS)
        report_error($sformatf("%0d egress words on the credit of edge %s and 8191 more, expected 8192",
                               wc_words_since_marker, name));
      wc_grant_budget = -1;
    end
    wc_hold = 0;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [1:0] status;
    int ticket;
    int marks;
    longint limit;
    longint truncations;
    int cycles;
    int quiet_edges[8];
    quiet_edges = '{-2, 0, 1, 30, 31, 32, 34, 35};
    start_chip(1);

    // core reset while egress streams into a slow write channel (R12)
    wc_drain_period = 4;
    while (wc_words_received < 300 && clk_cycle < 30000) begin
      if (host_word_queue.size() < 40)
        send_record(4);
      else
        @(negedge ingress_clk);
    end
    assert_core_reset();
    host_junk_word = {1'b0, 32'hDEAD_BEEF};
    host_junk_pending = 1;
    ring_frame(CHIP_ADDRESS, 1, IDENT, 32'h0, 1, status, value);
    if (status !== 2'b10)
      report_error($sformatf("read during a core reset answered %b, not busy", status));

    // a read whose address arrives as the core reset ends
    marks = ring_marks;
    ticket = ring_send(CHIP_ADDRESS, 1, IDENT, 32'h0, 1, 11);
    while (ring_marks == marks)
      @(negedge ring_clk);
    wait_clk(2);
    release_core_reset();
    wait_marker(core_resets);
    wc_drain_period = 0;
    ring_collect(ticket, status, value);
    if (!(status === 2'b10 || status === 2'b01 && value === IDENT_VALUE))
      report_error($sformatf("read at the end of a core reset answered %b with %08h", status, value));
    $display("read at the end of the core reset answered %b", status);

    // the link stays down because credits had been returned
    host_junk_word = {1'b0, 32'h0BAD_F00D};
    host_junk_pending = 1;
    wait_clk(300);
    reg_read(STATUS, value);
    if (value[4] !== 1'b0 || value[3:0] !== 4'h0)
      report_error($sformatf("STATUS %08h after a core reset: link must be down and both halves free", value));
    reg_check(ERROR, 32'h0, "words sent while the link is down");
    assert_ingress_reset();
    wait_ingress(4);
    release_ingress_reset();
    wait_link_up();

    // exactly 64 words on the write channel's credits after the restart
    repeat (511)
      send_record(4);
    limit = clk_cycle + 8000;
    while (wc_words_since_marker < 64 && clk_cycle < limit)
      @(negedge clk);
    wait_clk(200);
    if (wc_words_since_marker != 64)
      report_error($sformatf("%0d egress words on the 64 credits granted after the restart", wc_words_since_marker));
    wc_drain_period = 1;
    wait_quiet();
    wait_datasets();

    // ingress reset in mid-traffic (R13)
    cycles = 0;
    while (cycles < 150) begin
      if (host_word_queue.size() < 40)
        send_record(random_range(8, 100));
      @(negedge ingress_clk);
      cycles++;
    end
    truncations = reference.truncation_count;
    assert_ingress_reset();
    wait_ingress(2);
    host_junk_word = {1'b0, 32'hC0DE_0BAD};
    host_junk_pending = 1;
    wait_ingress(6);
    send_record(5);
    release_ingress_reset();
    repeat (12)
      send_record(random_range(8, 100));
    wait_quiet();
    request_flush();
    wait_datasets();
    if (reference.truncation_count > truncations) begin
      $display("ingress reset truncated the open record");
      reg_check(ERROR, 32'h2, "truncation flag after an ingress reset");
      reg_write(ERROR, 32'h2);
    end else begin
      $display("ingress reset came between records");
    end
    reg_check(ERROR, 32'h0, "error flags after the ingress reset");

    // ring reset while a write waits on the handshake (R13), traffic going on
    repeat (60)
      send_record(random_range(20, 120));
    marks = ring_marks;
    void'(ring_send(CHIP_ADDRESS, 0, IRQ_MASK, 32'h5, 1, 43));
    while (ring_marks == marks)
      @(negedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_tx.delete();
    wait_ring(3);
    ring_rst_n = 1'b1;
    ring_check_from = ring_cycle + 12;

    // a frame inside the quiet time after the ring reset must pass undecoded
    ring_idle(4);
    ring_frame(CHIP_ADDRESS, 1, IDENT, 32'h0, 0, status, value);
    if (status !== 2'b00 || value !== 32'h0)
      report_error($sformatf("frame right after a ring reset was decoded: status %b data %08h", status, value));
    ring_idle(48);
    reg_read(IRQ_MASK, value);
    if (value !== 32'h0 && value !== 32'h5)
      report_error($sformatf("IRQ_MASK %08h after a ring reset during its write", value));
    reg_check(CONTROL, 32'h1, "control after a ring reset");
    reg_check(BIST_CONTROL, 32'h3FF, "BIST control after a ring reset");
    reg_write(IRQ_MASK, 32'h0);
    wait_quiet();
    request_flush();
    wait_datasets();

    // core reset while the unpacker drops a protocol error word every cycle
    repeat (300)
      host_push({1'b1, 4'h7, 28'd0}, 0);
    wait_clk(150);
    assert_core_reset();
    wait_clk(10);
    release_core_reset();
    wait_marker(core_resets);
    reg_check(ERROR, 32'h0, "error flags after a core reset amid protocol errors");
    reg_check(IRQ_STATUS, 32'h0, "interrupt status after a core reset amid protocol errors");
    assert_ingress_reset();
    wait_ingress(4);
    release_ingress_reset();
    wait_link_up();

    // ingress reset pulse that no clk edge sees at the pad, with three words through the FIFO since its last clear
    send_record(5);
    wait_quiet();
    pulse_ingress_reset_short();
    wait_link_up();
    repeat (20)
      send_record(random_range(1, 120));
    wait_quiet();
    request_flush();
    wait_datasets();
    reg_check(ERROR, 32'h0, "error flags after a short ingress reset");

    // single egress credit around the end of the quiet time
    foreach (quiet_edges[i])
      probe_quiet_credit(quiet_edges[i], 0);
    probe_quiet_credit(33, 1);
    wait_quiet();
    reg_check(ERROR, 32'h0, "error flags after the quiet time probes");

    // both resets, core released first (R7)
    assert_ingress_reset();
    assert_core_reset();
    wait_clk(10);
    release_core_reset();
    wait_marker(core_resets);
    wait_clk(60);
    release_ingress_reset();
    wait_link_up();
    repeat (20)
      send_record(random_range(1, 200));
    final_checks(32'h0);
  endtask

  // MEMORY BIST
  // The run time counts from the return of the BIST_START write to the BIST_DONE interrupt, against about 20,500
  // cycles a bank and 10,300 a table.
  task automatic check_bist_time(input longint started, input int banks, input int tables);
    longint expected;
    longint taken;
    expected = 20500 * longint'(banks) + 10300 * longint'(tables);
    taken = clk_cycle - started;
    $display("BIST of %0d banks and %0d tables took %0d cycles", banks, tables, taken);
    if (taken * 100 < expected * 95 || taken * 100 > expected * 105)
      report_error($sformatf("BIST of %0d banks and %0d tables took %0d cycles, not about %0d", banks, tables, taken,
                             expected));
  endtask

  task automatic test_bist();
    logic [31:0] value;
    logic [1:0] status;
    logic [31:0] echo;
    int ticket;
    int marks;
    int ran;
    int refused;
    int delays[3];
    longint limit;
    longint started;
    start_chip(1);
    reg_check(BIST_RESULT, 32'h0, "BIST result after reset");

    // BIST starts with both halves free, then the host sends (R6)
    reg_write(BIST_CONTROL, 32'h0000_0280);
    reg_write(IRQ_MASK, 32'h4);
    reg_write(CONTROL, 32'h5);
    started = clk_cycle;
    reg_read(STATUS, value);
    if (value[6] !== 1'b1)
      report_error($sformatf("STATUS %08h: BIST not busy after BIST_START", value));
    repeat (20)
      send_record(64);
    wait_clk(600);
    if (host_credits != 0 || wc_words_received != 0)
      report_error("the FIFO read side is not held while BIST runs");
    limit = clk_cycle + 120000;
    while (ring_irq_level !== 1'b1 && clk_cycle < limit)
      @(negedge clk);
    if (ring_irq_level !== 1'b1)
      report_error("no BIST_DONE interrupt");
    check_bist_time(started, 1, 1);
    reg_check(BIST_RESULT, 32'h8000_0000, "BIST result, bank 7 and table B");
    reg_check(IRQ_STATUS, 32'h4, "interrupt status after BIST");
    reg_check(CONTROL, 32'h1, "BIST_START clears at the end");
    reg_write(IRQ_STATUS, 32'h4);
    expect_irq(1'b0);
    reg_check(IRQ_STATUS, 32'h0, "interrupt status cleared");
    reg_write(IRQ_MASK, 32'h0);
    wait_quiet();
    request_flush();
    wait_datasets();

    // banks 0 and 5
    reg_write(BIST_CONTROL, 32'h0000_0021);
    reg_write(IRQ_MASK, 32'h4);
    reg_write(CONTROL, 32'h5);
    started = clk_cycle;
    limit = clk_cycle + 60000;
    while (ring_irq_level !== 1'b1 && clk_cycle < limit)
      @(negedge clk);
    if (ring_irq_level !== 1'b1)
      report_error("no BIST_DONE interrupt for banks 0 and 5");
    check_bist_time(started, 2, 0);
    reg_check(BIST_RESULT, 32'h8000_0000, "BIST result, banks 0 and 5");
    reg_check(STATUS, STATUS_IDLE, "status after BIST of banks 0 and 5");
    reg_write(IRQ_STATUS, 32'h4);
    expect_irq(1'b0);
    reg_write(IRQ_MASK, 32'h0);

    // BIST start while a record goes from the FIFO to the buffer (R17)
    reg_write(BIST_CONTROL, 32'h0000_0100);
    delays = '{-6, -2, 2};
    ran = 0;
    refused = 0;
    foreach (delays[attempt]) begin
      marks = ring_marks;
      ticket = ring_send(CHIP_ADDRESS, 0, CONTROL, 32'h5, 1, 40);
      while (ring_marks == marks)
        @(negedge ring_clk);
      wait_ingress(12 + delays[attempt]);
      send_record(8);
      ring_collect(ticket, status, echo);
      if (status !== 2'b01)
        report_error("BIST start write not answered done");
      wait_control_clear(2, 400);
      reg_read(ERROR, value);
      if (value[2]) begin
        refused++;
        reg_write(ERROR, 32'h4);
      end else begin
        ran++;
        reg_check(BIST_RESULT, 32'h8000_0000, "BIST result, table A");
      end
      if (value & ~32'h4)
        report_error($sformatf("ERROR %08h after a BIST start", value));
      reg_write(IRQ_STATUS, 32'h7);
      wait_quiet();
      request_flush();
      wait_datasets();
    end
    $display("BIST start racing a record: BIST ran %0d times, was refused %0d times", ran, refused);

    // refused with a half open
    send_record(8);
    wait_quiet();
    reg_write(CONTROL, 32'h5);
    wait_control_clear(2, 50);
    reg_check(ERROR, 32'h4, "BIST refused with a half open");
    reg_read(IRQ_STATUS, value);
    if (value[1] !== 1'b1)
      report_error($sformatf("IRQ_STATUS %08h: no error interrupt for a refused BIST", value));
    reg_write(ERROR, 32'h4);
    reg_check(ERROR, 32'h0, "BIST_REFUSED cleared");
    reg_write(IRQ_STATUS, 32'h3);
    reg_check(IRQ_STATUS, 32'h0, "interrupt status cleared");
    wait_quiet();
    request_flush();
    wait_datasets();

    // injected fault on table B; the mark on bank 0 has no effect since bank 0 is not selected
    reg_write(BIST_CONTROL, 32'h0201_0200);
    reg_write(CONTROL, 32'h5);
    wait_control_clear(2, 400);
    reg_check(BIST_RESULT, 32'h8000_0200, "BIST result with INJECT on table B");
    reg_write(IRQ_STATUS, 32'h7);
    reg_write(BIST_CONTROL, 32'h0000_03FF);
    final_checks(32'h0);
  endtask

  // DROPPED WORDS AT THE PAD RATE
  // Every record end gives 1 to 4 valid bytes in turn, and every seventh record has two dropped words.
  task automatic stream_dropped_words(input int records);
    logic [32:0] dropped[3];
    longint held_before;
    int lowest;
    dropped = '{{1'b1, 4'h2, 28'd0}, {1'b1, 4'h3, 28'd0}, {1'b1, 4'h7, 28'd0}};
    wait_quiet();
    for (int index = 0; index < records; index++) begin
      repeat (random_range(1, 2))
        host_push({1'b0, 32'(random_word())}, 0);
      host_push(dropped[index % 3], 0);
      if (index % 7 == 6)
        host_push(dropped[(index + 1) % 3], 0);
      host_push({1'b1, 4'h1, 26'd0, 2'(index % 4)}, 0);
    end

    held_before = host_held_cycles;
    lowest = host_credits;
    while (host_word_queue.size() > 0) begin
      @(negedge ingress_clk);
      if (host_credits < lowest)
        lowest = host_credits;
    end
    $display("%0d records with a dropped word before the record end: host credits fell to %0d, held off %0d cycles",
             records, lowest, host_held_cycles - held_before);
    if (host_held_cycles != held_before)
      report_error($sformatf("the host was held off by credits for %0d cycles at the pad rate",
                             host_held_cycles - held_before));
  endtask

  // REGISTER RING
  task automatic ring_reset_in_frame(input logic [31:0] payload, input int reset_bit, input int cycles);
    int marks;
    marks = ring_marks;
    void'(ring_send(4'h3, 0, IDENT, payload, 0, reset_bit));
    while (ring_marks == marks)
      @(negedge ring_clk);
    pulse_ring_reset(cycles, 0);
    ring_idle(48);
  endtask

  // CORE RESET UNDER A RING FRAME
  // Waits for the rising edge of ring_clk that samples the marked bit. Rising edges are used because the ring master
  // updates ring_marks on falling edges, where the wake-up order against it is not defined.
  task automatic wait_marked_bit(input int marks);
    do
      @(posedge ring_clk);
    while (ring_marks == marks);
  endtask

  task automatic pulse_core_reset_after(input real delay, input int cycles);
    #(delay);
    drive_core_reset();
    wait_clk(cycles);
    release_core_reset();
    wait_marker(core_resets);
  endtask

  task automatic read_across_core_reset(input int delay, inout int busy, inout string failed);
    logic [1:0] status;
    logic [31:0] value;
    int ticket;
    int marks;
    marks = ring_marks;
    ticket = ring_send(CHIP_ADDRESS, 1, IDENT, 32'h0, 1, 11);
    wait_marked_bit(marks);
    pulse_core_reset_after(real'(delay), 12);
    ring_collect(ticket, status, value);
    if (status === 2'b10) begin
      busy++;
    end else if (status !== 2'b01 || value !== IDENT_VALUE) begin
      $display("read of IDENT with rst_n falling %0d ns after bit 11: status %b, data %08h", delay, status, value);
      failed = $sformatf("%s %0d", failed, delay);
    end
  endtask

  task automatic write_across_core_reset(input int delay, input int cycles, inout int busy, inout string failed);
    logic [1:0] status;
    logic [31:0] value;
    int ticket;
    int marks;
    marks = ring_marks;
    ticket = ring_send(CHIP_ADDRESS, 0, BIST_CONTROL, 32'h0155_0155, 1, 43);
    wait_marked_bit(marks);
    pulse_core_reset_after(real'(delay), cycles);
    ring_collect(ticket, status, value);
    if (status === 2'b10)
      busy++;
    reg_read(BIST_CONTROL, value);
    if (status !== 2'b10 && status !== 2'b01 || value !== 32'h3FF) begin
      $display("write of BIST_CONTROL with a %0d-cycle core reset %0d ns after bit 43: status %b, then reads %08h",
               cycles, delay, status, value);
      failed = $sformatf("%s %0d", failed, delay);
      reg_write(BIST_CONTROL, 32'h3FF);
    end
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [1:0] status;
    logic [5:0] unknown[4];
    int busy;
    string failed;
    int pulse_cycles[2];
    pulse_cycles = '{20, 12};
    start_chip(1);

    // reset values
    reg_check(IDENT, IDENT_VALUE, "IDENT");
    reg_check(CONTROL, 32'h1, "CONTROL reset value");
    reg_check(STATUS, STATUS_IDLE, "STATUS with the link up");
    reg_check(ERROR, 32'h0, "ERROR reset value");
    reg_check(RECORD_COUNT, 32'h0, "RECORD_COUNT reset value");
    reg_check(MARK_COUNT, 32'h0, "MARK_COUNT reset value");
    reg_check(DATASET_COUNT, 32'h0, "DATASET_COUNT reset value");
    reg_check(BIST_CONTROL, 32'h3FF, "BIST_CONTROL reset value");
    reg_check(BIST_RESULT, 32'h0, "BIST_RESULT reset value");
    reg_check(IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    reg_check(IRQ_MASK, 32'h0, "IRQ_MASK reset value");

    // read-write fields
    reg_write(BIST_CONTROL, 32'hFFFF_FFFF);
    reg_check(BIST_CONTROL, 32'h03FF_03FF, "BIST_CONTROL fields");
    reg_write(BIST_CONTROL, 32'h0155_02AA);
    reg_check(BIST_CONTROL, 32'h0155_02AA, "BIST_CONTROL pattern");
    reg_write(BIST_CONTROL, 32'h0000_03FF);
    reg_write(IRQ_MASK, 32'hFFFF_FFFF);
    reg_check(IRQ_MASK, 32'h7, "IRQ_MASK fields");
    reg_write(IRQ_MASK, 32'h0);
    reg_write(CONTROL, 32'hFFFF_FFF8);
    reg_check(CONTROL, 32'h0, "CONTROL with the stream stopped");
    reg_write(CONTROL, 32'h1);
    reg_check(CONTROL, 32'h1, "CONTROL with the stream enabled");

    // read-only registers ignore writes
    reg_write(IDENT, 32'h0);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(RECORD_COUNT, 32'h5);
    reg_write(MARK_COUNT, 32'h5);
    reg_write(DATASET_COUNT, 32'h5);
    reg_write(BIST_RESULT, 32'hFFFF_FFFF);
    reg_check(IDENT, IDENT_VALUE, "IDENT after a write");
    reg_check(STATUS, STATUS_IDLE, "STATUS after a write");
    reg_check(RECORD_COUNT, 32'h0, "RECORD_COUNT after a write");
    reg_check(MARK_COUNT, 32'h0, "MARK_COUNT after a write");
    reg_check(DATASET_COUNT, 32'h0, "DATASET_COUNT after a write");
    reg_check(BIST_RESULT, 32'h0, "BIST_RESULT after a write");

    // unknown register addresses
    unknown = '{6'h0B, 6'h10, 6'h2A, 6'h3F};
    foreach (unknown[i]) begin
      ring_frame(CHIP_ADDRESS, 1, unknown[i], 32'h0, 1, status, value);
      if (status !== 2'b11)
        report_error($sformatf("read of unknown register %02h answered %b", unknown[i], status));
    end
    ring_frame(CHIP_ADDRESS, 0, 6'h0C, 32'h1234_5678, 1, status, value);
    if (status !== 2'b11)
      report_error($sformatf("write of unknown register 0C answered %b", status));

    // frames for other chips pass unchanged
    ring_frame(4'h3, 1, IDENT, 32'h0, 0, status, value);
    if (status !== 2'b00 || value !== 32'h0)
      report_error("read for chip 3 was changed");
    ring_frame(4'hA, 0, IRQ_MASK, 32'h7, 0, status, value);
    ring_frame(4'h4, 0, CONTROL, 32'h0, 0, status, value);
    reg_check(IRQ_MASK, 32'h0, "IRQ_MASK after a write to another chip");
    reg_check(CONTROL, 32'h1, "CONTROL after a write to another chip");

    // protocol errors, W1C and the error interrupt
    host_push({1'b1, 4'h1, 28'd0}, 0);
    wait_host_idle();
    wait_clk(40);
    reg_check(ERROR, 32'h1, "record end with no data");
    reg_check(IRQ_STATUS, 32'h2, "error interrupt status");
    expect_irq(1'b0);
    reg_write(IRQ_MASK, 32'h2);
    expect_irq(1'b1);
    reg_write(ERROR, 32'h0);
    reg_check(ERROR, 32'h1, "writing 0 leaves a W1C flag");
    reg_write(ERROR, 32'h1);
    reg_check(ERROR, 32'h0, "writing 1 clears a W1C flag");
    reg_write(IRQ_STATUS, 32'h2);
    reg_check(IRQ_STATUS, 32'h0, "error interrupt cleared");
    expect_irq(1'b0);

    // a clearing write and then a new event, with no other frame between them
    reg_write(ERROR, 32'h1);
    host_push({1'b1, 4'h1, 28'd0}, 0);
    wait_host_idle();
    wait_clk(40);
    reg_check(ERROR, 32'h1, "protocol error after a clearing write of ERROR");
    reg_write(ERROR, 32'h1);
    reg_write(IRQ_STATUS, 32'h7);
    host_push({1'b1, 4'h1, 28'd0}, 0);
    wait_host_idle();
    wait_clk(40);
    reg_check(IRQ_STATUS, 32'h2, "error interrupt after a clearing write of IRQ_STATUS");
    reg_write(ERROR, 32'h1);
    reg_write(IRQ_STATUS, 32'h7);
    expect_irq(1'b0);

    // unknown control type, and a filemark inside a record
    host_push({1'b1, 4'h7, 28'd0}, 0);
    host_push({1'b0, 32'(random_word())}, 0);
    host_push({1'b0, 32'(random_word())}, 0);
    host_push({1'b1, 4'h2, 28'd0}, 0);
    host_push({1'b0, 32'(random_word())}, 0);
    host_push({1'b1, 4'h1, 28'd1}, 0);
    wait_quiet();
    reg_check(ERROR, 32'h1, "unknown control type and a filemark inside a record");
    reg_write(ERROR, 32'h1);
    reg_write(IRQ_STATUS, 32'h7);
    expect_irq(1'b0);
    reg_write(IRQ_MASK, 32'h0);

    // a dropped word before each record end, at the pad rate
    stream_dropped_words(100);
    wait_quiet();
    reg_check(ERROR, 32'h1, "records with a dropped word before the record end");
    reg_write(ERROR, 32'h1);
    reg_write(IRQ_STATUS, 32'h7);

    // a word sent into a full FIFO, once the host is out of credits with the stream stopped
    reg_write(CONTROL, 32'h0);
    repeat (12)
      send_record(12);
    wait_stall(100);
    host_junk_word = {1'b0, 32'h5A5A_5A5A};
    host_junk_pending = 1;
    wait_clk(40);
    reg_check(ERROR, 32'h8, "overrun from a word sent into a full FIFO");
    reg_write(ERROR, 32'h8);
    reg_write(CONTROL, 32'h1);
    reg_write(IRQ_STATUS, 32'h7);

    // dataset interrupt and counters
    reg_write(IRQ_MASK, 32'h1);
    wait_quiet();
    request_flush();
    wait_datasets();
    reg_check(IRQ_STATUS, 32'h1, "dataset closed interrupt");
    expect_irq(1'b1);
    reg_check(RECORD_COUNT, 32'(reference.record_count), "RECORD_COUNT");
    reg_check(MARK_COUNT, 32'h0, "MARK_COUNT");
    reg_check(DATASET_COUNT, 32'h1, "DATASET_COUNT");
    reg_write(IRQ_STATUS, 32'h1);
    expect_irq(1'b0);

    // an ingress reset alone leaves the error flags clear
    assert_ingress_reset();
    wait_ingress(4);
    release_ingress_reset();
    wait_link_up();
    reg_check(ERROR, 32'h0, "error flags after an ingress reset");
    reg_write(ERROR, 32'hF);

    // frames during a core reset are answered busy and change nothing
    assert_core_reset();
    wait_clk(4);
    ring_frame(CHIP_ADDRESS, 1, IDENT, 32'h0, 1, status, value);
    if (status !== 2'b10)
      report_error($sformatf("read during a core reset answered %b, not busy", status));
    ring_frame(CHIP_ADDRESS, 0, IRQ_MASK, 32'h7, 1, status, value);
    if (status !== 2'b10)
      report_error($sformatf("write during a core reset answered %b, not busy", status));
    ring_frame(4'h6, 1, IDENT, 32'h0, 0, status, value);
    release_core_reset();
    wait_marker(core_resets);
    reg_check(IRQ_MASK, 32'h0, "a write during a core reset is not taken");
    reg_check(ERROR, 32'h0, "error flags after a core reset");
    expect_irq(1'b0);

    // read of IDENT cut by a core reset after its address
    busy = 0;
    failed = "";
    for (int delay = 81; delay <= 156; delay += 5)
      read_across_core_reset(delay, busy, failed);
    $display("IDENT reads with rst_n falling 81 to 156 ns after bit 11: %0d of 16 answered busy", busy);
    if (failed != "")
      report_error($sformatf("IDENT reads cut by a core reset answered wrong with rst_n falling%s ns after bit 11",
                             failed));

    // write of BIST_CONTROL cut by a core reset after its last data bit
    foreach (pulse_cycles[i]) begin
      busy = 0;
      failed = "";
      for (int delay = 1; delay <= 71; delay += 5)
        write_across_core_reset(delay, pulse_cycles[i], busy, failed);
      $display("BIST_CONTROL writes with a %0d-cycle core reset 1 to 71 ns after bit 43: %0d of 15 answered busy",
               pulse_cycles[i], busy);
      if (failed != "")
        report_error($sformatf("BIST_CONTROL wrong after a %0d-cycle core reset falling%s ns after bit 43 of a write",
                               pulse_cycles[i], failed));
    end
    reg_check(ERROR, 32'h0, "error flags after the core resets under ring frames");
    assert_ingress_reset();
    wait_ingress(4);
    release_ingress_reset();
    wait_link_up();
    reg_check(ERROR, 32'h0, "error flags after the ingress reset that follows a core reset");

    // ring resets inside a frame whose payload looks like a frame for this chip (R14)
    ring_reset_in_frame({1'b1, CHIP_ADDRESS, 1'b0, BIST_CONTROL, 20'hFFFFF}, 6, 3);
    reg_check(BIST_CONTROL, 32'h3FF, "BIST_CONTROL after a ring reset inside a frame");
    ring_reset_in_frame({1'b1, CHIP_ADDRESS, 1'b1, IDENT, 20'h00000}, 2, 2);
    ring_reset_in_frame({12'h000, 1'b1, CHIP_ADDRESS, 1'b0, CONTROL, 8'hFF}, 8, 2);
    reg_check(IRQ_MASK, 32'h0, "IRQ_MASK after a ring reset inside a frame");
    reg_check(CONTROL, 32'h1, "CONTROL after a ring reset inside a frame");
    send_record(30);
    final_checks(32'h0);
  endtask

  // MODEL VECTORS
  task automatic test_vectors();
    int ingress_count;
    longint limit;
    for (int index = 0; index < VECTOR_MAX; index++) begin
      vector_ingress[index] = 36'hF_FFFF_FFFF;
      vector_egress[index] = 36'hF_FFFF_FFFF;
    end
    $readmemh("tests/cases/vectors_ingress.hex", vector_ingress);
    $readmemh("tests/cases/vectors_egress.hex", vector_egress);
    ingress_count = 0;
    while (ingress_count < VECTOR_MAX && vector_ingress[ingress_count][35:33] == 3'b000)
      ingress_count++;
    vector_egress_count = 0;
    while (vector_egress_count < VECTOR_MAX && vector_egress[vector_egress_count][35:33] == 3'b000)
      vector_egress_count++;
    if (ingress_count == 0 || vector_egress_count == 0 || vector_egress_count % DATASET_WORDS != 0) begin
      report_error($sformatf("vectors missing or incomplete: %0d ingress words, %0d egress words", ingress_count,
                             vector_egress_count));
      return;
    end
    $display("vectors: %0d ingress words, %0d egress words", ingress_count, vector_egress_count);
    watchdog_cycles = 200000 + 2 * longint'(ingress_count) + 2 * longint'(vector_egress_count);
    vectors_mode = 1;
    start_chip(1);
    for (int index = 0; index < ingress_count; index++) begin
      while (host_word_queue.size() > 64)
        @(negedge ingress_clk);
      host_push(vector_ingress[index][32:0], 0);
    end
    wait_quiet();
    request_flush();
    limit = clk_cycle + 20000;
    while (vector_egress_index < vector_egress_count && clk_cycle < limit)
      @(negedge clk);
    if (vector_egress_index != vector_egress_count)
      report_error($sformatf("%0d egress words came out, vectors_egress.hex has %0d", vector_egress_index,
                             vector_egress_count));
    final_checks(reference.protocol_errors > 0 ? 32'h1 : 32'h0);
  endtask

  // SUSTAINED EGRESS RATE
  // Credits are granted one a cycle while no closed half waits. The chip keeps 255 of them, so the next dataset must
  // stop after 255 words.
  task automatic grant_past_limit(input int credits);
    wc_hold = 1;
    wait_clk(4);
    wc_extra_credits = credits;
    while (wc_extra_credits > 0)
      @(negedge clk);
    wait_clk(2);
  endtask

  // Called once the half is closed, which starts the dataset within 16 cycles. A mismatch leaves the chip's count
  // unknown, so the model then takes it as empty to let the write channel grant again.
  task automatic expect_stop_at_limit(input longint words_before, input int credits);
    longint words;
    wait_clk(EGRESS_CREDIT_LIMIT + 60);
    words = wc_words_received - words_before;
    $display("%0d credits granted with no closed half: %0d words sent before egress stopped", credits, words);
    if (words != EGRESS_CREDIT_LIMIT) begin
      report_error($sformatf("%0d credits granted with no closed half: %0d words sent, expected 255", credits,
                             words));
      wc_outstanding = 0;
    end
    wc_hold = 0;
  endtask

  function automatic real dataset_rate(input int first);
    longint cycles;
    cycles = wc_last_cycle[first + 2] - wc_first_cycle[first] + 1;
    return 400.0 * 3.0 * real'(DATASET_WORDS) / real'(cycles);
  endfunction

  // A boundary is judged when the close of the next half raised ring_irq at least 16 cycles before the last word of
  // the dataset being sent and the chip still held a credit after that word.
  task automatic check_boundaries(input int first, input int count, input longint closes[$]);
    longint gap;
    longint largest;
    longint largest_judged;
    longint ahead;
    int judged;
    largest = 0;
    largest_judged = 0;
    judged = 0;
    for (int index = first; index < first + count; index++) begin
      gap = wc_first_cycle[index + 1] - wc_last_cycle[index] - 1;
      if (gap > largest)
        largest = gap;
      ahead = -1;
      foreach (closes[i])
        if (closes[i] > wc_first_cycle[index] + 40 && closes[i] + 16 <= wc_last_cycle[index])
          ahead = wc_last_cycle[index] - closes[i];
      $display("datasets %0d and %0d: gap %0d cycles, next close seen %0d cycles ahead, %0d credits held",
               index + 1, index + 2, gap, ahead, wc_last_credits[index]);
      if (ahead < 0 || wc_last_credits[index] == 0) begin
        report_error($sformatf("datasets %0d and %0d: next half not seen closed 16 cycles ahead, or no credit held",
                               index + 1, index + 2));
      end else begin
        judged++;
        if (gap > largest_judged)
          largest_judged = gap;
        if (gap != 0)
          report_error($sformatf("egress idle %0d cycles between datasets %0d and %0d with the next half closed",
                                 gap, index + 1, index + 2));
      end
    end
    $display("largest gap between datasets: %0d cycles over %0d judged boundaries, %0d cycles over all %0d",
             largest_judged, judged, largest, count);
  endtask

  task automatic test_rates();
    longint closes[$];
    longint limit;
    longint words_before;
    int first;
    real rate_65;
    real rate_random;
    wc_hold = 1;
    start_chip(1);

    // 256 credits, then a flushed half with one record
    grant_past_limit(256);
    send_record(12);
    wait_quiet();
    first = wc_first_cycle.size();
    words_before = wc_words_received;
    if (first != 0 || wc_last_cycle.size() != 0)
      report_error("datasets sent before the rate measurement");
    request_flush();

    // 65-byte records fill the other half while this one drains
    feed_low = 65;
    feed_high = 65;
    feeding = 1;
    reg_write(IRQ_STATUS, 32'h1);
    reg_write(IRQ_MASK, 32'h1);
    expect_stop_at_limit(words_before, 256);

    // The host turns to random lengths when dataset 4 starts and stops when dataset 7 starts. Dataset 5 therefore
    // begins with the 65-byte records still queued, and dataset 8 holds only the rest of the queue.
    limit = clk_cycle + 80000;
    while (wc_last_cycle.size() < first + 7 && clk_cycle < limit) begin
      @(negedge ring_clk);
      if (wc_first_cycle.size() > first + 3) begin
        feed_low = 64;
        feed_high = 2000;
      end
      if (wc_first_cycle.size() > first + 6)
        feeding = 0;
      if (ring_irq_level === 1'b1) begin
        closes.push_back(clk_cycle);
        reg_write(IRQ_STATUS, 32'h1);
        expect_irq(1'b0);
      end
    end
    feeding = 0;
    reg_write(IRQ_MASK, 32'h0);

    if (wc_last_cycle.size() < first + 7) begin
      report_error($sformatf("only %0d datasets came out under full load, not 7", wc_last_cycle.size()));
    end else begin
      rate_65 = dataset_rate(first + 1);
      rate_random = dataset_rate(first + 4);
      $display("FIGURE egress_mbps_65 %0.2f", rate_65);
      $display("FIGURE egress_mbps_random %0.2f", rate_random);
      $display("FIGURE egress_mbps_min %0.2f", rate_65 < rate_random ? rate_65 : rate_random);
      if (rate_65 < 400.0)
        report_error($sformatf("egress sent 65-byte records at %0.2f MB/s, below 400", rate_65));
      if (rate_random < 400.0)
        report_error($sformatf("egress sent records of 64 to 2000 bytes at %0.2f MB/s, below 400", rate_random));
      check_boundaries(first, 6, closes);
    end

    // 400 credits once the last full half has gone, then the flush of the rest
    grant_past_limit(400);
    wait_quiet();
    words_before = wc_words_received;
    request_flush();
    expect_stop_at_limit(words_before, 400);
    reg_write(IRQ_STATUS, 32'h1);
    final_checks(32'h0);
  endtask
