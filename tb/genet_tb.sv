`timescale 1ns/1ps

module genet_tb;
  import genet_reference_pkg::*;

  // REGISTER MAP
  localparam logic [5:0] IDENT = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] ERROR = 6'h03;
  localparam logic [5:0] RECORD_COUNT = 6'h04;
  localparam logic [5:0] MARK_COUNT = 6'h05;
  localparam logic [5:0] DATASET_COUNT = 6'h06;
  localparam logic [5:0] BIST_CONTROL = 6'h07;
  localparam logic [5:0] BIST_RESULT = 6'h08;
  localparam logic [5:0] IRQ_STATUS = 6'h09;
  localparam logic [5:0] IRQ_MASK = 6'h0A;
  localparam logic [31:0] IDENT_VALUE = 32'h4746_0001;
  localparam logic [3:0] CHIP_ADDRESS = 4'h5;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_00B0;

  localparam int RING_HISTORY = 1024;
  localparam int WRITE_CHANNEL_BUFFER = 64;
  localparam int EGRESS_CREDIT_LIMIT = 255;
  localparam int VECTOR_MAX = 1 << 19;

  // PORTS
  logic clk;
  logic rst_n;
  logic ingress_clk;
  logic ingress_rst_n;
  logic ingress_valid;
  logic ingress_control;
  logic [31:0] ingress_data;
  logic ingress_credit;
  logic egress_clk;
  logic egress_valid;
  logic egress_first;
  logic [31:0] egress_data;
  logic egress_credit;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in;
  logic ring_out;
  logic ring_irq;
  logic scan_en;
  logic test_mode;

  genet_fmt dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_clk(ingress_clk),
    .ingress_rst_n(ingress_rst_n),
    .ingress_valid(ingress_valid),
    .ingress_control(ingress_control),
    .ingress_data(ingress_data),
    .ingress_credit(ingress_credit),
    .egress_clk(egress_clk),
    .egress_valid(egress_valid),
    .egress_first(egress_first),
    .egress_data(egress_data),
    .egress_credit(egress_credit),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_irq(ring_irq),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // RUN SETTINGS
  string test_name;
  real period_ns;
  real ingress_period_ns;
  real ring_period_ns;
  real ingress_phase_ns;
  real ring_phase_ns;
  int seed;
  bit setup_done = 1'b0;
  longint watchdog_cycles;
  int error_count;
  bit [63:0] random_state;

  genet_reference reference;

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // VERDICT
  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report_error(input string message);
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count >= 20) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  // CLOCKS
  longint clk_cycle;

  initial begin
    clk = 1'b0;
    wait (setup_done);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ingress_clk = 1'b0;
    wait (setup_done);
    #(ingress_phase_ns);
    forever begin
      #(ingress_period_ns / 2.0);
      ingress_clk = ~ingress_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (setup_done);
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (clk_cycle == watchdog_cycles) begin
      report_error($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_run();
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  task automatic wait_ingress(input int cycles);
    repeat (cycles)
      @(negedge ingress_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles)
      @(negedge ring_clk);
  endtask

  // HOST MODEL
  // Inputs are driven and outputs sampled on the falling edge, half a cycle away from the chip's capture edge.
  logic [32:0] host_word_queue[$];
  int host_gap_queue[$];
  genet_event host_owner_queue[$];
  int host_credits;
  longint host_words_sent;
  longint credits_since_ingress_reset;
  int host_pace;
  int host_pace_count;
  int host_wait;
  bit host_junk_pending;
  logic [32:0] host_junk_word;
  bit judge_ingress;
  bit link_down_expected;
  int core_reset_ingress_cycles;
  int ingress_reset_cycles;
  longint ingress_cycle;
  longint first_credit_cycle;
  int credit_start_cycles;
  longint host_held_cycles;

  always @(negedge ingress_clk) begin
    logic [32:0] word;
    genet_event owner;
    ingress_valid = 1'b0;
    ingress_control = 1'b0;
    ingress_data = 32'h0;
    ingress_cycle++;
    if (rst_n === 1'b0)
      core_reset_ingress_cycles++;
    else
      core_reset_ingress_cycles = 0;
    if (ingress_rst_n === 1'b0) begin
      ingress_reset_cycles++;
      host_credits = 0;
      host_wait = 0;
      host_pace_count = 0;
      credits_since_ingress_reset = 0;
      credit_start_cycles = 0;
      link_down_expected = 0;
      if (judge_ingress && ingress_reset_cycles >= 2 && ingress_credit !== 1'b0)
        report_error("ingress_credit is not low while the ingress link is in reset");
      if (host_junk_pending) begin
        ingress_valid = 1'b1;
        {ingress_control, ingress_data} = host_junk_word;
        host_junk_pending = 0;
      end
    end else begin
      ingress_reset_cycles = 0;
      if (judge_ingress) begin
        // credit start after both resets
        if (rst_n !== 1'b1 || link_down_expected || credits_since_ingress_reset > 0 || ingress_credit === 1'b1) begin
          credit_start_cycles = 0;
        end else begin
          credit_start_cycles++;
          if (credit_start_cycles == 41)
            report_error("no ingress credit within 40 cycles of both resets ending");
        end
        if (ingress_credit === 1'b1) begin
          host_credits++;
          credits_since_ingress_reset++;
          if (credits_since_ingress_reset == 1)
            first_credit_cycle = ingress_cycle;
          if (credits_since_ingress_reset == 32 && ingress_cycle - first_credit_cycle != 31)
            report_error($sformatf("the first 32 ingress credits took %0d cycles, not one a cycle",
                                   ingress_cycle - first_credit_cycle + 1));
          if (host_credits > 32)
            report_error($sformatf("the chip returned %0d ingress credits, more than the 32 FIFO slots", host_credits));
          if (link_down_expected && core_reset_ingress_cycles == 0)
            report_error("ingress credit returned while the link must stay down after a core reset");
          if (core_reset_ingress_cycles >= 4)
            report_error("ingress credit returned while the core is in reset");
        end else if (ingress_credit !== 1'b0) begin
          report_error("ingress_credit is unknown");
        end
      end
      if (host_pace_count > 0)
        host_pace_count--;
      if (host_junk_pending) begin
        ingress_valid = 1'b1;
        {ingress_control, ingress_data} = host_junk_word;
        host_junk_pending = 0;
      end else if (host_wait > 0) begin
        host_wait--;
      end else if (host_word_queue.size() > 0 && host_credits > 0 && host_pace_count == 0) begin
        if (host_gap_queue[0] > 0) begin
          host_wait = host_gap_queue[0] - 1;
          host_gap_queue[0] = 0;
        end else begin
          word = host_word_queue.pop_front();
          void'(host_gap_queue.pop_front());
          owner = host_owner_queue.pop_front();
          ingress_valid = 1'b1;
          {ingress_control, ingress_data} = word;
          host_credits--;
          if (owner != null)
            owner.end_word = host_words_sent;
          host_words_sent++;
          host_pace_count = host_pace;
        end
      end else if (host_word_queue.size() > 0 && host_pace_count == 0) begin
        host_held_cycles++;
      end
    end
  end

  function automatic void host_push(input logic [32:0] word, input int gap);
    genet_event created;
    created = reference.parse_word(word);
    host_word_queue.push_back(word);
    host_gap_queue.push_back(gap);
    host_owner_queue.push_back(created);
  endfunction

  function automatic void host_clear();
    host_word_queue.delete();
    host_gap_queue.delete();
    host_owner_queue.delete();
    host_wait = 0;
  endfunction

  // Bytes past the record's end in its last data word are random, since the chip must ignore them.
  function automatic void send_record(input int length, input int end_gap = 0);
    logic [31:0] data;
    int words;
    words = (length + 3) / 4;
    for (int word = 0; word < words; word++) begin
      data = random_word();
      host_push({1'b0, data}, 0);
    end
    host_push({1'b1, 4'h1, 26'd0, 2'((length - 1) % 4)}, end_gap);
  endfunction

  function automatic void send_mark(input bit access_point);
    host_push({1'b1, access_point ? 4'h3 : 4'h2, 28'd0}, 0);
  endfunction

  // Background source of records, lengths drawn from feed_low to feed_high
  bit feeding;
  int feed_low;
  int feed_high;

  always @(negedge ingress_clk)
    if (feeding && host_word_queue.size() < 40)
      send_record(random_range(feed_low, feed_high));

  task automatic wait_host_idle();
    longint limit;
    limit = clk_cycle + 200000;
    while (host_word_queue.size() > 0 && clk_cycle < limit)
      @(negedge ingress_clk);
    if (host_word_queue.size() > 0)
      report_error($sformatf("the host still holds %0d words without credit", host_word_queue.size()));
    wait_ingress(2);
  endtask

  task automatic wait_link_up();
    longint limit;
    limit = clk_cycle + 400;
    while (host_credits < 32 && clk_cycle < limit)
      @(negedge ingress_clk);
    if (host_credits != 32)
      report_error($sformatf("the ingress link came up with %0d credits, not 32", host_credits));
  endtask

  // WRITE CHANNEL MODEL
  bit judge_egress;
  bit wc_armed;
  bit wc_hold;
  int wc_outstanding;
  int wc_buffer;
  int wc_quiet;
  int wc_drain_period;
  int wc_drain_count;
  int wc_reset_cycles;
  bit wc_marker_previous;
  int wc_markers;
  int wc_release_edges;
  int wc_marker_edges;      // falling edges from the release of rst_n to the marker
  bit wc_probe;
  int wc_probe_edge;        // rising edge after the marker that samples the single credit
  int wc_extra_credits;     // granted one a cycle whatever the buffer holds
  int wc_grant_budget;      // -1 for no limit
  int core_resets;
  logic [31:0] wc_dataset[DATASET_WORDS];
  logic [31:0] wc_expected[DATASET_WORDS];
  int wc_word_count;
  bit wc_in_dataset;
  longint wc_words_received;
  longint wc_datasets_received;
  longint wc_datasets_since_reset;
  longint wc_words_since_marker;
  longint wc_first_cycle[$];
  longint wc_last_cycle[$];
  int wc_last_credits[$];
  bit vectors_mode;
  logic [35:0] vector_ingress[VECTOR_MAX];
  logic [35:0] vector_egress[VECTOR_MAX];
  int vector_egress_count;
  int vector_egress_index;
  int vector_mismatches;

  always @(negedge clk) begin
    egress_credit = 1'b0;
    if (judge_egress) begin
      if (rst_n !== 1'b1) begin
        wc_reset_cycles++;
        if (wc_reset_cycles == 1) begin
          wc_in_dataset = 0;
          wc_word_count = 0;
          wc_datasets_since_reset = 0;
          reference.core_reset();
        end
        if (wc_reset_cycles >= 3 && egress_valid !== 1'b0)
          report_error("egress_valid is not low while the core is in reset");
        wc_marker_previous = 0;
        wc_release_edges = 0;
      end else begin
        wc_reset_cycles = 0;
        wc_release_edges++;
        if (egress_valid !== 1'b0 && egress_valid !== 1'b1 || egress_first !== 1'b0 && egress_first !== 1'b1) begin
          report_error("egress_valid or egress_first is unknown");
        end else if (egress_first && !egress_valid) begin
          if (wc_marker_previous)
            report_error("the egress restart marker lasts more than one cycle");
          wc_markers++;
          if (wc_markers > core_resets)
            report_error("egress restart marker without a core reset");
          // The marker is seen on this falling edge, a cycle before its capture edge, hence 33
          wc_outstanding = 0;
          wc_buffer = 0;
          wc_quiet = 33;
          wc_armed = 1;
          wc_words_since_marker = 0;
          wc_marker_edges = wc_release_edges;
          if (wc_in_dataset)
            report_error("egress restart marker inside a dataset");
          wc_in_dataset = 0;
        end else if (egress_valid) begin
          take_egress_word();
        end else if (wc_in_dataset && wc_outstanding >= 12) begin
          report_error($sformatf("egress idle at word %0d of a dataset while %0d credits are granted", wc_word_count,
                                 wc_outstanding));
        end
        wc_marker_previous = egress_first && !egress_valid;

        // single credit placed against the marker, counted only past the quiet time
        if (wc_probe && wc_release_edges == wc_probe_edge + 3) begin
          egress_credit = 1'b1;
          if (wc_probe_edge > 32)
            count_credit();
        end
      end
      if (wc_drain_period > 0) begin
        wc_drain_count++;
        if (wc_drain_count >= wc_drain_period && wc_buffer > 0) begin
          wc_buffer--;
          wc_drain_count = 0;
        end
      end
      // The write channel keeps granting while the chip is in reset, since it learns of the reset only from the marker.
      if (wc_quiet > 0) begin
        wc_quiet--;
      end else if (wc_armed && wc_extra_credits > 0) begin
        egress_credit = 1'b1;
        wc_extra_credits--;
        count_credit();
      end else if (wc_armed && !wc_hold && wc_grant_budget != 0 &&
                   wc_buffer + wc_outstanding < WRITE_CHANNEL_BUFFER) begin
        egress_credit = 1'b1;
        if (wc_grant_budget > 0)
          wc_grant_budget--;
        count_credit();
      end
    end
  end

  // The chip keeps at most 255 credits and loses the rest
  function automatic void count_credit();
    if (wc_outstanding < EGRESS_CREDIT_LIMIT)
      wc_outstanding++;
  endfunction

  function automatic void take_egress_word();
    if (!wc_armed || wc_outstanding == 0)
      report_error($sformatf("egress word %0d sent without a credit", wc_word_count));
    else
      wc_outstanding--;
    wc_buffer++;
    wc_words_received++;
    wc_words_since_marker++;
    if (vectors_mode) begin
      if (vector_egress_index >= vector_egress_count) begin
        report_error("egress word past the end of vectors_egress.hex");
      end else begin
        if (vector_egress[vector_egress_index] !== {3'b000, egress_first, egress_data}) begin
          vector_mismatches++;
          if (vector_mismatches <= 4)
            report_error($sformatf("egress word %0d: vectors_egress.hex has %09h, the chip sent %09h",
                                   vector_egress_index, vector_egress[vector_egress_index], {egress_first, egress_data}));
        end
        vector_egress_index++;
      end
    end
    if (egress_first) begin
      if (wc_in_dataset)
        report_error($sformatf("dataset cut short at word %0d by a new egress_first", wc_word_count));
      wc_in_dataset = 1;
      wc_word_count = 0;
      wc_first_cycle.push_back(clk_cycle);
    end else if (!wc_in_dataset) begin
      report_error("egress word outside a dataset (no egress_first)");
      return;
    end
    wc_dataset[wc_word_count] = egress_data;
    wc_word_count++;
    if (wc_word_count == DATASET_WORDS) begin
      wc_in_dataset = 0;
      wc_last_cycle.push_back(clk_cycle);
      wc_last_credits.push_back(wc_outstanding);
      wc_datasets_received++;
      wc_datasets_since_reset++;
      check_dataset();
    end
  endfunction

  function automatic void check_dataset();
    bit ok;
    int mismatches;
    reference.build(wc_dataset, wc_expected, ok);
    if (reference.errors > 0) begin
      error_count += reference.errors;
      reference.errors = 0;
    end
    if (!ok)
      report_error($sformatf("dataset %0d: %s", wc_datasets_received - 1, reference.note));
    mismatches = 0;
    for (int word = 0; word < DATASET_WORDS; word++) begin
      if (wc_dataset[word] !== wc_expected[word]) begin
        mismatches++;
        if (mismatches <= 4)
          report_error($sformatf("dataset %0d word %0d: expected %08h, got %08h", wc_datasets_received - 1, word,
                                 wc_expected[word], wc_dataset[word]));
      end
    end
    $display("dataset %0d checked at cycle %0d: %0d bytes, %0d entries, %0d words differ",
             wc_datasets_received - 1, clk_cycle, wc_expected[TABLE_WORD][14:0], wc_expected[TABLE_WORD][23:15], mismatches);
  endfunction

  // Forwarded clock in phase with clk
  always @(negedge clk)
    if (judge_egress && rst_n === 1'b1 && egress_clk !== 1'b0)
      report_error("egress_clk is not low half a cycle after the rising edge of clk");

  always @(posedge clk) begin
    #(period_ns / 4.0);
    if (judge_egress && rst_n === 1'b1 && egress_clk !== 1'b1)
      report_error("egress_clk is not high after the rising edge of clk");
  end

  // RING MASTER
  // Each transmitted bit carries {mark, start, replaced, value}. A replaced bit is one that the chip rewrites.
  logic [3:0] ring_tx[$];
  logic ring_in_history[RING_HISTORY];
  bit ring_replace[RING_HISTORY];
  longint ring_cycle;
  longint ring_check_from;
  int ring_frames_queued;
  int ring_frames_started;
  longint ring_mark_clk_cycle;
  int ring_marks;
  int ring_frame_length;
  int ring_gap_length;
  int ring_capture_ticket[$];
  longint ring_capture_start[$];
  logic [45:0] ring_capture_bits;
  logic [45:0] ring_result[int];
  int ring_frames_collected;
  bit judge_ring;
  logic ring_irq_level;

  always @(negedge ring_clk) begin
    int slot;
    int source;
    logic [3:0] item;
    slot = int'(ring_cycle % RING_HISTORY);
    source = int'((ring_cycle + RING_HISTORY - 9) % RING_HISTORY);
    if (judge_ring && ring_rst_n === 1'b1 && ring_cycle >= ring_check_from) begin
      if (ring_out !== 1'b0 && ring_out !== 1'b1)
        report_error("ring_out is unknown");
      else if (!ring_replace[slot] && ring_out !== ring_in_history[source])
        report_error($sformatf("ring_out at ring cycle %0d is %b, not ring_in of 8 cycles earlier", ring_cycle, ring_out));
    end
    ring_replace[slot] = 0;
    if (ring_capture_ticket.size() > 0 && ring_cycle >= ring_capture_start[0] + 9) begin
      ring_capture_bits[45 - int'(ring_cycle - ring_capture_start[0] - 9)] = ring_out;
      if (ring_cycle == ring_capture_start[0] + 54) begin
        ring_result[ring_capture_ticket[0]] = ring_capture_bits;
        ring_frames_collected = ring_capture_ticket[0];
        void'(ring_capture_ticket.pop_front());
        void'(ring_capture_start.pop_front());
      end
    end
    ring_irq_level = ring_irq;
    if (ring_tx.size() > 0) begin
      item = ring_tx.pop_front();
      ring_in = item[0];
      if (item[1])
        ring_replace[(ring_cycle + 9) % RING_HISTORY] = 1;
      if (item[2]) begin
        ring_frames_started++;
        ring_capture_ticket.push_back(ring_frames_started);
        ring_capture_start.push_back(ring_cycle);
      end
      if (item[3]) begin
        ring_mark_clk_cycle = clk_cycle;
        ring_marks++;
      end
    end else begin
      ring_in = 1'b0;
    end
    ring_in_history[slot] = ring_in;
    ring_cycle++;
  end

  function automatic void ring_idle(input int cycles);
    repeat (cycles)
      ring_tx.push_back(4'b0000);
  endfunction

  // Queues one frame and four idle bits; returns its ticket. decoded tells whether the chip is expected to answer it.
  function automatic int ring_send(input logic [3:0] chip, input bit read, input logic [5:0] address,
                                   input logic [31:0] data, input bit decoded, input int mark_bit = -1);
    logic [45:0] frame;
    bit replaced;
    // Loop bounds are variables so that the simulator keeps one copy of each loop
    frame = {1'b1, chip, read, address, data, 2'b00};
    for (int index = 0; index < ring_frame_length; index++) begin
      replaced = decoded && (index >= 44 || (read && index >= 12));
      ring_tx.push_back({index == mark_bit, index == 0, replaced, frame[45 - index]});
    end
    ring_idle(ring_gap_length);
    ring_frames_queued++;
    return ring_frames_queued;
  endfunction


  task automatic ring_collect(input int ticket, output logic [1:0] status, output logic [31:0] data);
    while (ring_frames_collected < ticket)
      @(negedge ring_clk);
    {data, status} = ring_result[ticket][33:0];
    ring_result.delete(ticket);
  endtask

  // One process sends the frames that tasks ask for, so the frame code exists once in the compiled bench
  logic [3:0] ring_request_chip;
  bit ring_request_read;
  logic [5:0] ring_request_address;
  logic [31:0] ring_request_data;
  bit ring_request_decoded;
  int ring_request_count;
  int ring_request_served;
  int ring_request_ticket;
  int ring_reply_count;
  logic [1:0] ring_reply_status;
  logic [31:0] ring_reply_value;

  always @(negedge ring_clk) begin
    if (ring_request_ticket == 0 && ring_request_count > ring_request_served) begin
      ring_request_served = ring_request_count;
      ring_request_ticket = ring_send(ring_request_chip, ring_request_read, ring_request_address, ring_request_data,
                                      ring_request_decoded);
    end
    if (ring_request_ticket != 0 && ring_frames_collected >= ring_request_ticket) begin
      {ring_reply_value, ring_reply_status} = ring_result[ring_request_ticket][33:0];
      ring_result.delete(ring_request_ticket);
      ring_request_ticket = 0;
      ring_reply_count = ring_request_served;
    end
  end

  task automatic ring_frame(input logic [3:0] chip, input bit read, input logic [5:0] address, input logic [31:0] data,
                            input bit decoded, output logic [1:0] status, output logic [31:0] value);
    int request;
    ring_request_chip = chip;
    ring_request_read = read;
    ring_request_address = address;
    ring_request_data = data;
    ring_request_decoded = decoded;
    ring_request_count++;
    request = ring_request_count;
    while (ring_reply_count < request)
      @(negedge ring_clk);
    status = ring_reply_status;
    value = ring_reply_value;
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_frame(CHIP_ADDRESS, 1, address, 32'h0, 1, status, value);
    if (status !== 2'b01)
      report_error($sformatf("read of register %02h answered with status %b", address, status));
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] value);
    logic [1:0] status;
    logic [31:0] echo;
    ring_frame(CHIP_ADDRESS, 0, address, value, 1, status, echo);
    if (status !== 2'b01)
      report_error($sformatf("write of register %02h answered with status %b", address, status));
  endtask

  task automatic reg_check(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic expect_irq(input logic level);
    longint limit;
    limit = ring_cycle + 16;
    while (ring_irq_level !== level && ring_cycle < limit)
      @(negedge ring_clk);
    if (ring_irq_level !== level)
      report_error($sformatf("ring_irq is %b, expected %b", ring_irq_level, level));
  endtask

  // RESETS
  task automatic assert_core_reset();
    @(negedge clk);
    drive_core_reset();
  endtask

  function automatic void drive_core_reset();
    rst_n = 1'b0;
    core_resets++;
    host_clear();
    if (credits_since_ingress_reset > 0)
      link_down_expected = 1;
  endfunction

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    judge_egress = 1;
  endtask

  task automatic assert_ingress_reset();
    @(negedge ingress_clk);
    ingress_rst_n = 1'b0;
    host_clear();
    credits_since_ingress_reset = 0;
    link_down_expected = 0;
    reference.ingress_reset(host_words_sent, 40);
  endtask

  task automatic release_ingress_reset();
    @(negedge ingress_clk);
    ingress_rst_n = 1'b1;
    judge_ingress = 1;
  endtask

  // A 3 ns pulse that starts 1 ns after a rising edge of clk, so that no clk edge sees the pad low. The host model
  // samples the pad on its own falling edges and would miss it, so the pulse voids the host's credits here.
  task automatic pulse_ingress_reset_short();
    @(posedge clk);
    #1.0;
    ingress_rst_n = 1'b0;
    host_clear();
    host_credits = 0;
    credits_since_ingress_reset = 0;
    credit_start_cycles = 0;
    link_down_expected = 0;
    reference.ingress_reset(host_words_sent, 40);
    #3.0;
    ingress_rst_n = 1'b1;
  endtask

  // Master rule: ring_in stays low for 48 cycles after a ring reset before the next frame. The gap is counted from
  // the port's own release, which follows the pad by the two edges of its reset synchronizer.
  task automatic pulse_ring_reset(input int cycles, input bit keep_gap);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring(cycles);
    ring_rst_n = 1'b1;
    ring_check_from = ring_cycle + 12;
    judge_ring = 1;
    if (keep_gap)
      ring_idle(52);
  endtask

  task automatic wait_marker(input int markers);
    longint limit;
    limit = clk_cycle + 200;
    while (wc_markers < markers && clk_cycle < limit)
      @(negedge clk);
    if (wc_markers < markers)
      report_error("no egress restart marker after the core reset");
  endtask

  task automatic start_chip(input bit ingress_first);
    wait_clk(8);
    pulse_ring_reset(2, 1);
    if (ingress_first) begin
      release_ingress_reset();
      wait_clk(12);
      if (host_credits != 0)
        report_error("ingress credits returned before the core left reset");
      release_core_reset();
    end else begin
      release_core_reset();
      wait_clk(12);
      release_ingress_reset();
    end
    wait_marker(core_resets);
    wait_link_up();
    while (ring_tx.size() > 0)
      @(negedge ring_clk);
  endtask

  // STREAM HELPERS
  task automatic wait_quiet();
    logic [31:0] value;
    int polls;
    wait_host_idle();
    polls = 0;
    do begin
      reg_read(STATUS, value);
      if (value[31:8] != 24'h0)
        report_error($sformatf("STATUS %08h has unused bits set", value));
      polls++;
    end while (!(value[5] && value[7]) && polls < 400);
    if (!(value[5] && value[7]))
      report_error($sformatf("FIFO and pipeline never empty, STATUS %08h", value));
    if (judge_ingress && !link_down_expected && ingress_rst_n === 1'b1)
      expect_all_credits("with the FIFO and the pipeline empty");
  endtask

  // Every freed slot returns its credit, so an empty FIFO leaves the host with all 32
  task automatic expect_all_credits(input string what);
    longint limit;
    limit = ingress_cycle + 64;
    while (host_credits != 32 && ingress_cycle < limit)
      @(negedge ingress_clk);
    if (host_credits != 32)
      report_error($sformatf("the host holds %0d ingress credits %s, not 32", host_credits, what));
  endtask

  task automatic wait_control_clear(input int bit_index, input int polls_allowed);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(CONTROL, value);
      if (value[31:3] != 29'h0)
        report_error($sformatf("CONTROL %08h has unused bits set", value));
      polls++;
    end while (value[bit_index] && polls < polls_allowed);
    if (value[bit_index])
      report_error($sformatf("CONTROL bit %0d never clears (%08h)", bit_index, value));
  endtask

  task automatic request_flush();
    reference.push_flush();
    reg_write(CONTROL, 32'h3);
    wait_control_clear(1, 200);
  endtask

  task automatic wait_datasets();
    logic [31:0] closed;
    longint limit;
    reg_read(DATASET_COUNT, closed);
    limit = clk_cycle + 9000 * (longint'(closed) - wc_datasets_since_reset + 1) + 2000;
    while (wc_datasets_since_reset < longint'(closed) && clk_cycle < limit)
      @(negedge clk);
    if (wc_datasets_since_reset != longint'(closed))
      report_error($sformatf("DATASET_COUNT is %0d but %0d datasets came out", closed, wc_datasets_since_reset));
  endtask

  task automatic final_checks(input logic [31:0] expected_error);
    longint limit;
    wait_quiet();
    if (reference.content_pending())
      request_flush();
    wait_datasets();
    if (reference.content_pending())
      report_error("records or marks sent by the host never came out in a dataset");
    reg_check(RECORD_COUNT, 32'(reference.record_count), "record entries logged");
    reg_check(MARK_COUNT, 32'(reference.mark_count), "filemark and access point entries logged");
    reg_check(DATASET_COUNT, 32'(reference.dataset_count), "datasets closed");
    reg_check(ERROR, expected_error, "error flags at the end");
    reg_check(STATUS, STATUS_IDLE, "status at the end");
    reg_check(CONTROL, 32'h1, "control at the end");
    limit = clk_cycle + 200;
    while (host_credits != 32 && clk_cycle < limit)
      @(negedge ingress_clk);
    if (host_credits != 32)
      report_error($sformatf("the host holds %0d ingress credits with the FIFO empty, not 32", host_credits));
    if (wc_in_dataset)
      report_error("a dataset is still partly sent at the end");
    if (wc_markers != core_resets)
      report_error($sformatf("%0d egress restart markers for %0d core resets", wc_markers, core_resets));
    $display("host sent %0d words, %0d datasets checked, %0d core cycles", host_words_sent, wc_datasets_received,
             clk_cycle);
  endtask

  // Sends random records of 20 to 200 bytes until the open half has exactly room bytes left, from offset at.
  function automatic int fill_until(input int at, input int room);
    int need;
    int length;
    need = DATA_BYTES - at - room;
    while (need > 300) begin
      length = random_range(20, 200);
      send_record(length);
      need -= length + 4;
    end
    if (need > 0)
      send_record(need - 4);
    return DATA_BYTES - room;
  endfunction

  // TESTS
  `include "genet_tests.svh"

  // MAIN
  initial begin
    rst_n = 1'b1;
    ingress_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ingress_valid = 1'b0;
    ingress_control = 1'b0;
    ingress_data = 32'h0;
    egress_credit = 1'b0;
    ring_in = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    clk_cycle = 0;
    error_count = 0;
    host_credits = 0;
    host_words_sent = 0;
    credits_since_ingress_reset = 0;
    host_pace = 1;
    host_pace_count = 0;
    host_wait = 0;
    host_junk_pending = 0;
    host_junk_word = 33'h0;
    judge_ingress = 0;
    link_down_expected = 0;
    core_reset_ingress_cycles = 0;
    ingress_reset_cycles = 0;
    ingress_cycle = 0;
    first_credit_cycle = 0;
    credit_start_cycles = 0;
    host_held_cycles = 0;
    judge_egress = 0;
    wc_armed = 0;
    wc_hold = 0;
    wc_outstanding = 0;
    wc_buffer = 0;
    wc_quiet = 0;
    wc_drain_period = 1;
    wc_drain_count = 0;
    wc_reset_cycles = 0;
    wc_marker_previous = 0;
    wc_markers = 0;
    wc_release_edges = 0;
    wc_marker_edges = 0;
    wc_probe = 0;
    wc_probe_edge = 0;
    wc_extra_credits = 0;
    wc_grant_budget = -1;
    feeding = 0;
    feed_low = 64;
    feed_high = 64;
    core_resets = 1;
    wc_word_count = 0;
    wc_in_dataset = 0;
    wc_words_received = 0;
    wc_datasets_received = 0;
    wc_datasets_since_reset = 0;
    wc_words_since_marker = 0;
    vectors_mode = 0;
    vector_egress_count = 0;
    vector_egress_index = 0;
    vector_mismatches = 0;
    ring_cycle = 0;
    ring_check_from = 0;
    ring_frames_queued = 0;
    ring_frames_started = 0;
    ring_frames_collected = 0;
    ring_frame_length = 46;
    ring_gap_length = 4;
    ring_request_count = 0;
    ring_request_served = 0;
    ring_request_ticket = 0;
    ring_reply_count = 0;
    ring_capture_bits = 46'h0;
    ring_mark_clk_cycle = 0;
    ring_marks = 0;
    judge_ring = 0;
    ring_irq_level = 1'b0;
    for (int slot = 0; slot < RING_HISTORY; slot++) begin
      ring_in_history[slot] = 1'b0;
      ring_replace[slot] = 0;
    end
    reference = new();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 32);
    foreach (test_name[i])
      random_state = random_state ^ (64'(test_name[i]) << (8 * (i % 8)));
    void'(random_word());
    // ingress_clk stays within 0.5% of the core period, so its phase drifts through the core clock
    ingress_period_ns = period_ns * (1.0 + real'(random_range(-50, 50)) / 10000.0);
    ingress_phase_ns = period_ns * real'(random_range(5, 95)) / 100.0;
    ring_period_ns = 4.0 * period_ns;
    ring_phase_ns = period_ns * real'(random_range(5, 95)) / 100.0 + 1.3;
    watchdog_cycles = 400000;
    $display("run %s: clk %0.3f ns, ingress_clk %0.3f ns, ring_clk %0.3f ns", test_name, period_ns, ingress_period_ns,
             ring_period_ns);
    setup_done = 1;

    // The reset pads start high and fall 2 ns later, ahead of the first clock edge, so that every asynchronous
    // reset sees a falling edge whatever state a gate-level run starts from
    #2;
    rst_n = 1'b0;
    ingress_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    case (test_name)
      "workload": test_workload();
      "backlog": test_backlog();
      "idle": test_idle();
      "quarter": test_quarter();
      "sweep": test_sweep();
      "spans": test_spans();
      "flush": test_flush();
      "resets": test_resets();
      "bist": test_bist();
      "ring": test_ring();
      "vectors": test_vectors();
      "rates": test_rates();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
