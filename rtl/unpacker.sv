// Turns ingress FIFO words into packer beats and separates control words.
module unpacker #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [2:0]           head_valid,
  input  logic [2:0][32:0]     head_word,
  output logic [1:0]           take,
  input  logic                 read_clear,

  input  logic                 stream_enable,
  output logic                 protocol_error,

  input  logic                 hold_reads,
  input  logic                 flush_pending,
  output logic                 flush_take,
  input  logic                 fill_usable,
  input  logic                 room_ample,
  input  logic [4:0]           room_fits,         // room for 4 + i bytes
  input  logic                 table_ample,
  input  logic                 table_room,
  input  logic                 next_free,
  input  logic                 span_free,
  input  logic                 fill_held,

  output logic                 beat_valid,
  output logic [LANES*8-1:0]   beat_data,
  output logic [3:0]           beat_count,
  output logic [3:0]           beat_size,         // bytes with the CRC, zero without a beat
  output logic                 beat_entry,        // beat logs a table entry
  output logic                 beat_first,
  output logic                 beat_last,
  output logic                 beat_truncated,
  output logic [1:0]           beat_mark,
  output logic                 beat_flush,

  output logic                 record_end_left,
  output logic                 unpacker_empty,
  output logic                 unpacker_active
);

  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("unpacker: LANES must be 4 or 8");
  end

  typedef enum logic [2:0] {
    KIND_SINGLE,
    KIND_PAIR,
    KIND_LAST,
    KIND_END_ONLY,
    KIND_MARK,
    KIND_TRUNCATE,
    KIND_FLUSH
  } kind_t;

  // HEAD WORD DECODE

  logic [2:0] is_data;
  logic [1:0] is_end;
  logic       head_mark;
  logic       head_bad;

  for (genvar i = 0; i < 3; i++) begin : g_data
    assign is_data[i] = head_valid[i] & !head_word[i][32];
  end

  for (genvar i = 0; i < 2; i++) begin : g_end
    assign is_end[i] = head_valid[i] & head_word[i][32] & (head_word[i][31:28] == 4'h1);
  end

  assign head_mark = head_valid[0] & head_word[0][32] & (head_word[0][31:29] == 3'b001);
  assign head_bad = head_valid[0] & head_word[0][32] & !is_end[0] & !head_mark;

  // RELEASE RULE

  logic        read_valid;          // E0 register holds a beat
  kind_t       read_kind;
  logic        read_first;
  logic [31:0] read_low;
  logic [31:0] read_high;
  logic        record_open;         // data words of a record have left the FIFO
  logic        truncate_pending;

  logic       flush_in_flight;
  logic       pipe_idle;
  logic       release_gate;
  logic       idle_gate;
  logic       fill_entry;
  logic       last_fits;

  // Away from the end of the data area and of the table a beat leaves at once.
  // Near either end, beats leave one at a time, so the registered room needs
  // no correction for beats in flight. This also keeps a record that closes a
  // half by its 511th entry apart from the first beat of the next half, whose
  // writes would otherwise meet its waiting record-end word.
  assign flush_in_flight = (read_valid & (read_kind == KIND_FLUSH)) | (beat_valid & beat_flush);
  assign pipe_idle = !read_valid & !beat_valid;
  assign release_gate = !flush_in_flight & table_ample & (next_free | (fill_usable & room_ample));
  assign idle_gate = !flush_in_flight & pipe_idle;
  assign fill_entry = fill_usable & table_room;
  assign last_fits = room_fits[3'd1 + 3'(head_word[1][1:0])];

  logic release_single;
  logic release_pair;
  logic release_last;
  logic release_crc_only;
  logic release_mark;

  // A beat alone in the pipeline may also span into a half that is still
  // being sent (span_free). Beats behind it then wait until that half opens.
  assign release_single = release_gate | (idle_gate & (span_free | (fill_usable & room_fits[0])));
  assign release_pair = release_gate | (idle_gate & (span_free | (fill_usable & room_fits[4])));
  assign release_last = release_gate | (idle_gate & (span_free | (fill_entry & last_fits)));
  assign release_crc_only = release_gate | (idle_gate & (span_free | (fill_entry & room_fits[0])));
  assign release_mark = release_gate | (idle_gate & (span_free | fill_entry));

  // A flush leaves only behind the beats ahead of it, so that it sees a span
  // they made. Bytes that spanned into a half still being sent are closed by
  // the flush once that half opens.
  logic flush_ready;

  assign flush_ready = pipe_idle & !fill_held;

  // TAKE DECISION

  logic       issue;
  kind_t      issue_kind;
  logic       error_now;

  always_comb begin
    issue = 1'b0;
    issue_kind = KIND_SINGLE;
    take = 2'd0;
    error_now = 1'b0;
    if (hold_reads) begin
      issue = 1'b0;
    end else if (truncate_pending) begin
      if (release_crc_only) begin
        issue = 1'b1;
        issue_kind = KIND_TRUNCATE;
      end
    end else if (flush_pending && !record_open) begin
      if (flush_ready) begin
        issue = 1'b1;
        issue_kind = KIND_FLUSH;
      end
    end else if (stream_enable && !read_clear && head_valid[0]) begin
      if (head_bad) begin
        take = 2'd1;
        error_now = 1'b1;
      end else if (is_end[0]) begin
        if (!record_open) begin
          take = 2'd1;
          error_now = 1'b1;
        end else if (release_crc_only) begin
          take = 2'd1;
          issue = 1'b1;
          issue_kind = KIND_END_ONLY;
        end
      end else if (head_mark) begin
        if (record_open) begin
          take = 2'd1;
          error_now = 1'b1;
        end else if (release_mark) begin
          take = 2'd1;
          issue = 1'b1;
          issue_kind = KIND_MARK;
        end
      end else if (is_data[0] && head_valid[1]) begin
        if (is_end[1]) begin
          if (release_last) begin
            take = 2'd2;
            issue = 1'b1;
            issue_kind = KIND_LAST;
          end
        end else if (is_data[1]) begin
          if (LANES == 8 && is_data[2] && release_pair) begin
            take = 2'd2;
            issue = 1'b1;
            issue_kind = KIND_PAIR;
          end else if (release_single) begin
            take = 2'd1;
            issue = 1'b1;
            issue_kind = KIND_SINGLE;
          end
        end else if (release_single) begin
          // A mark or bad word inside a record is dropped beside the data word
          take = 2'd2;
          issue = 1'b1;
          issue_kind = KIND_SINGLE;
          error_now = 1'b1;
        end
      end
    end
  end

  assign flush_take = issue & (issue_kind == KIND_FLUSH);

  // RECORD STATE

  logic ends_record;
  logic starts_data;

  assign ends_record = issue & ((issue_kind == KIND_LAST) | (issue_kind == KIND_END_ONLY) | (issue_kind == KIND_TRUNCATE));
  assign starts_data = issue & ((issue_kind == KIND_SINGLE) | (issue_kind == KIND_PAIR));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_open <= 1'b0;
      truncate_pending <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      protocol_error <= error_now;
      if (ends_record) begin
        record_open <= 1'b0;
      end else if (starts_data) begin
        record_open <= 1'b1;
      end
      if (issue && issue_kind == KIND_TRUNCATE) begin
        truncate_pending <= 1'b0;
      end else if (read_clear && record_open) begin
        truncate_pending <= 1'b1;
      end
    end
  end

  // E0 READ REGISTER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_kind <= issue_kind;
      read_first <= !record_open;
      read_low <= head_word[0][31:0];
      read_high <= head_word[1][31:0];
    end
  end

  logic read_ends;
  logic read_entry;

  assign read_ends = (read_kind == KIND_LAST) | (read_kind == KIND_END_ONLY) | (read_kind == KIND_TRUNCATE);
  assign read_entry = read_ends | (read_kind == KIND_MARK);
  assign record_end_left = read_valid & read_ends;

  // E1 BEAT REGISTER

  logic [3:0]         form_count;
  logic [LANES*8-1:0] form_data;

  always_comb begin
    case (read_kind)
      KIND_SINGLE: form_count = 4'd4;
      KIND_PAIR: form_count = 4'd8;
      KIND_LAST: form_count = {2'b00, read_high[1:0]} + 4'd1;
      default: form_count = 4'd0;
    endcase
  end

  if (LANES == 8) begin : g_data_eight
    assign form_data = {read_high, read_low};
  end else begin : g_data_four
    assign form_data = read_low;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_size <= '0;
      beat_entry <= 1'b0;
    end else begin
      beat_valid <= read_valid;
      beat_size <= read_valid ? (form_count + (read_ends ? 4'd4 : 4'd0)) : 4'd0;
      beat_entry <= read_valid & read_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      beat_data <= form_data;
      beat_count <= form_count;
      beat_first <= read_first;
      beat_last <= read_ends;
      beat_truncated <= (read_kind == KIND_TRUNCATE);
      beat_mark <= (read_kind == KIND_MARK) ? read_low[29:28] : 2'd0;
      beat_flush <= (read_kind == KIND_FLUSH);
    end
  end

  // ACTIVITY

  assign unpacker_empty = pipe_idle;
  // A FIFO word that waits on the release rule changes no flop, so a stalled
  // packer lets its clock stop until the half it waits for is freed.
  assign unpacker_active = issue | (take != 2'd0) | read_clear | truncate_pending | read_valid | beat_valid | protocol_error;

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (take == 2'd0 || head_valid[take - 2'd1]);
      assert (!(read_clear && take != 2'd0));
    end
  end

endmodule
