// Egress port that sends closed halves in order under credit flow control.
module egress_port (
  input  logic             clk,               // ungated: credit input and forwarded clock
  input  logic             clk_egress,        // below u_gate_egress
  input  logic             rst_n,

  output logic             egress_clk,
  output logic             egress_valid,
  output logic             egress_first,
  output logic [31:0]      egress_data,
  input  logic             egress_credit,
  output logic             egress_clock_enable,

  input  logic [1:0]       half_full,
  output logic             half_drained,
  output logic             drained_half,
  output logic             egress_half_active,
  output logic [1:0]       early_words_read,  // first bank of a draining half read

  input  logic [1:0]       copy_done,
  input  logic [1:0][14:0] half_bytes_used,
  input  logic [1:0][8:0]  half_entry_count,

  output logic             bank_read_valid,
  output logic [2:0]       bank_read_bank,
  output logic [9:0]       bank_read_address,
  input  logic [63:0]      bank_read_data
);

  localparam int QUEUE_DEPTH = 4;             // words of 64 bits, issued or held
  localparam int QUIET_CYCLES = 32;           // edges after the marker edge

  // FORWARDED CLOCK

  // egress_clk is clk itself, so the flow only buffers it to the pad and
  // defines the generated clock on the port.
  assign egress_clk = clk;

  // RESTART MARKER AND QUIET TIME

  logic       marker_pending;
  logic [5:0] quiet_count;
  logic       credit_open;

  always_ff @(posedge clk_egress or negedge rst_n) begin
    if (!rst_n) begin
      marker_pending <= 1'b1;
      quiet_count <= '0;
    end else if (marker_pending) begin
      marker_pending <= 1'b0;
      quiet_count <= 6'(QUIET_CYCLES);
    end else if (quiet_count != '0) begin
      quiet_count <= quiet_count - 6'd1;
    end
  end

  // The count is loaded on the marker edge, so the edges m+1 to m+32 see it
  // above zero and the credit sampled on m+33 is the first that counts.
  assign credit_open = ~marker_pending & (quiet_count == '0);

  // CREDIT INPUT REGISTER

  // This flop sits on the ungated clock so that a credit is never lost
  // while the egress gate is off. Its output then opens the gate.
  logic credit_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_taken <= 1'b0;
    end else begin
      credit_taken <= egress_credit & credit_open;
    end
  end

  // ISSUE STAGE

  logic        issuing;
  logic        issue_half;
  logic [11:0] issue_word;                    // 64-bit word of the half
  logic [2:0]  reserve_count;                 // queue entries issued or held
  logic        consume;
  logic        space;
  logic        copy_block;
  logic        issue;
  logic        issue_last;
  logic [14:0] bytes_used;
  logic [8:0]  entry_count;

  assign bytes_used = half_bytes_used[issue_half];
  assign entry_count = half_entry_count[issue_half];

  // Bank 3 or 7 is read only after the table copy, which uses the same bank port
  assign copy_block = (issue_word[11:10] == 2'b11) & ~copy_done[issue_half];
  assign space = (reserve_count != 3'(QUEUE_DEPTH)) | consume;
  assign issue = issuing & space & ~copy_block;
  assign issue_last = issue_word == 12'hFFF;

  always_ff @(posedge clk_egress or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_half <= 1'b0;
      issue_word <= '0;
    end else if (!issuing) begin
      issuing <= half_full[issue_half];
    end else if (issue) begin
      issue_word <= issue_word + 12'd1;
      if (issue_last) begin
        issue_half <= ~issue_half;
        issuing <= half_full[~issue_half];
      end
    end
  end

  // EARLY WORDS OF A DRAINING HALF

  // Once every read of a half's first bank has been issued, the packer may
  // write the bytes of a span into that bank while the rest of the half is
  // sent. A bit is only meaningful while its half is draining, and a half
  // that egress has left has been read completely.
  always_ff @(posedge clk_egress or negedge rst_n) begin
    if (!rst_n) begin
      early_words_read <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        early_words_read[half] <= (issue_half != 1'(half)) | (issuing & (issue_word[11:10] != 2'b00));
      end
    end
  end

  // ZERO FILL

  // A data word is full below the last used word, partial in it and zero
  // above. A table word is sent while its index is at most the entry count.
  logic [11:0] used_words;
  logic        data_full;
  logic        data_partial;
  logic [7:0]  partial_mask;
  logic [7:0]  data_mask;
  logic [7:0]  table_pair;
  logic [7:0]  last_pair;
  logic        table_low;
  logic        table_high;
  logic [7:0]  table_mask;
  logic        in_table;
  logic [7:0]  word_mask;

  assign used_words = bytes_used[14:3];
  assign data_full = issue_word < used_words;
  assign data_partial = issue_word == used_words;
  assign partial_mask = (8'd1 << bytes_used[2:0]) - 8'd1;
  assign data_mask = data_full ? 8'hFF : (data_partial ? partial_mask : 8'h00);

  assign table_pair = issue_word[7:0];
  assign last_pair = entry_count[8:1];
  assign table_low = table_pair <= last_pair;
  assign table_high = (table_pair < last_pair) | ((table_pair == last_pair) & entry_count[0]);
  assign table_mask = {{4{table_high}}, {4{table_low}}};

  assign in_table = issue_word[11:8] == 4'hF;
  assign word_mask = in_table ? table_mask : data_mask;

  // READ REQUEST

  always_ff @(posedge clk_egress or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_valid <= 1'b0;
    end else begin
      bank_read_valid <= issue & (word_mask != 8'h00);
    end
  end

  always_ff @(posedge clk_egress) begin
    if (issue) begin
      bank_read_bank <= {issue_half, issue_word[11:10]};
      bank_read_address <= issue_word[9:0];
    end
  end

  // WORD PIPELINE

  // Four stages follow each issued word to the cycle in which its bank
  // data is on bank_read_data, three cycles after the request.
  logic [3:0] stage_valid;
  logic [7:0] stage_mask [4];
  logic [3:0] stage_first;
  logic [3:0] stage_last;

  always_ff @(posedge clk_egress or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk_egress) begin
    if (issue) begin
      stage_mask[0] <= word_mask;
      stage_first[0] <= issue_word == 12'h000;
      stage_last[0] <= issue_last;
    end
    for (int stage = 1; stage < 4; stage++) begin
      if (stage_valid[stage-1]) begin
        stage_mask[stage] <= stage_mask[stage-1];
        stage_first[stage] <= stage_first[stage-1];
        stage_last[stage] <= stage_last[stage-1];
      end
    end
  end

  // WORD QUEUE

  logic [63:0] queue_data [QUEUE_DEPTH];
  logic        queue_first [QUEUE_DEPTH];
  logic        queue_last [QUEUE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        queue_ready;
  logic [63:0] masked_data;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      masked_data[8*lane +: 8] = bank_read_data[8*lane +: 8] & {8{stage_mask[3][lane]}};
    end
  end

  always_ff @(posedge clk_egress) begin
    if (stage_valid[3]) begin
      queue_data[write_pointer[1:0]] <= masked_data;
      queue_first[write_pointer[1:0]] <= stage_first[3];
      queue_last[write_pointer[1:0]] <= stage_last[3];
    end
  end

  assign queue_ready = write_pointer != read_pointer;

  // OUTPUT STAGE

  logic [7:0] credit_count;
  logic [7:0] credit_next;
  logic       credit_ready;
  logic       send;
  logic       word_select;                    // 0 sends bits 31:0 of the head, 1 bits 63:32
  logic       head_first;
  logic       head_last;
  logic       output_half;

  assign head_first = queue_first[read_pointer[1:0]];
  assign head_last = queue_last[read_pointer[1:0]];
  assign credit_ready = (credit_count != 8'd0) | credit_taken;
  assign send = credit_ready & queue_ready;
  assign consume = send & word_select;

  // A credit taken while 255 are held is lost
  always_comb begin
    credit_next = credit_count;
    if (credit_taken && !send) begin
      if (credit_count != 8'hFF) begin
        credit_next = credit_count + 8'd1;
      end
    end else if (send && !credit_taken) begin
      credit_next = credit_count - 8'd1;
    end
  end

  always_ff @(posedge clk_egress or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= '0;
      word_select <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      reserve_count <= '0;
      output_half <= 1'b0;
    end else begin
      credit_count <= credit_next;
      if (issue && !consume) begin
        reserve_count <= reserve_count + 3'd1;
      end else if (consume && !issue) begin
        reserve_count <= reserve_count - 3'd1;
      end
      if (send) begin
        word_select <= ~word_select;
      end
      if (stage_valid[3]) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (consume) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (consume && head_last) begin
        output_half <= ~output_half;
      end
    end
  end

  // OUTPUT REGISTERS
  // The pad registers sit on the ungated clock beside their pads and drive
  // nothing else, so that they launch on the same branch as the forwarded
  // egress_clk. While the egress gate is closed, send and marker_pending are
  // low, which is what the gated copies would hold. The gated copies serve
  // the gate's enable.
  logic sent_valid;
  logic sent_first;
  logic pad_valid;
  logic pad_first;
  logic [31:0] pad_data;

  always_ff @(posedge clk_egress or negedge rst_n) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      sent_first <= 1'b0;
    end else begin
      sent_valid <= send;
      sent_first <= marker_pending | (send & ~word_select & head_first);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_valid <= 1'b0;
      pad_first <= 1'b0;
      pad_data <= '0;
    end else begin
      pad_valid <= send;
      pad_first <= marker_pending | (send & ~word_select & head_first);
      if (send) begin
        pad_data <= word_select ? queue_data[read_pointer[1:0]][63:32] : queue_data[read_pointer[1:0]][31:0];
      end
    end
  end

  assign egress_valid = pad_valid;
  assign egress_first = pad_first;
  assign egress_data = pad_data;

  // PACKER HANDSHAKE

  always_ff @(posedge clk_egress or negedge rst_n) begin
    if (!rst_n) begin
      half_drained <= 1'b0;
      drained_half <= 1'b0;
    end else begin
      half_drained <= consume & head_last;
      if (consume && head_last) begin
        drained_half <= output_half;
      end
    end
  end

  assign egress_half_active = issuing | (reserve_count != '0);

  // ROOT GATE ENABLE

  assign egress_clock_enable = marker_pending | (quiet_count != '0) | issuing | half_full[issue_half] | (reserve_count != '0) | sent_valid | sent_first | credit_taken | half_drained;

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      credit_saturation: assert (!(credit_count == 8'hFF && credit_next == 8'h00));
      credit_underflow: assert (!(credit_count == 8'h00 && credit_next == 8'hFF));
      queue_bound: assert (reserve_count <= 3'(QUEUE_DEPTH));
      table_after_copy: assert (!(issue && in_table && !copy_done[issue_half]));
      quiet_when_gated: assert (egress_clock_enable || !(send || marker_pending));
    end
  end

endmodule
