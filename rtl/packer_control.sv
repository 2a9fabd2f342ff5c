// Byte offset, fit and span decision, half states and table entries of the packer.
module packer_control (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              beat_valid,
  input  logic [3:0]        beat_size,
  input  logic              beat_entry,
  input  logic              beat_last,
  input  logic              beat_truncated,
  input  logic [1:0]        beat_mark,
  input  logic              beat_flush,

  output logic              hold_reads,
  output logic              flush_pending,
  input  logic              flush_take,
  output logic              fill_usable,
  output logic              room_ample,
  output logic [4:0]        room_fits,
  output logic              table_ample,
  output logic              table_room,
  output logic              next_free,
  output logic              span_free,
  output logic              fill_held,
  input  logic              unpacker_empty,
  input  logic              unpacker_active,

  output logic              place_valid,
  output logic              place_half,
  output logic [11:0]       place_word,
  output logic [2:0]        place_select,
  output logic              place_next_half,
  output logic [11:0]       place_next_word,
  output logic [15:0]       place_mask,
  output logic              place_low_done,
  input  logic              rotator_empty,
  input  logic              rotator_active,

  output logic              entry_valid,
  output logic              entry_half,
  output logic [8:0]        entry_index,
  output logic [31:0]       entry_word,
  output logic              close_valid,
  output logic              close_half,
  output logic [14:0]       close_bytes_used,
  output logic [8:0]        close_entry_count,
  output logic [7:0]        close_dataset,
  input  logic [1:0]        copy_done,

  output logic [1:0]        half_full,
  input  logic              half_drained,
  input  logic              drained_half,
  input  logic              egress_half_active,
  input  logic [1:0]        early_words_read,

  input  logic              flush_request,
  input  logic              bist_start_request,
  input  logic              bist_active,
  output logic [1:0][1:0]   half_state,
  output logic              pipeline_empty,
  output logic              flush_done,
  output logic              record_logged,
  output logic              mark_logged,
  output logic              dataset_closed,
  output logic              truncated,
  output logic              bist_grant,
  output logic              bist_refused,

  output logic              clock_enable
);

  localparam logic [1:0]  STATE_FREE = 2'd0;
  localparam logic [1:0]  STATE_OPEN = 2'd1;
  localparam logic [1:0]  STATE_FULL = 2'd2;
  localparam logic [1:0]  STATE_DRAINING = 2'd3;
  localparam logic [14:0] DATA_BYTES = 15'd30720;
  localparam logic [8:0]  LAST_BLOCK = 9'd479;     // offset[14:6] of the last 64 bytes of the data area
  localparam logic [11:0] LAST_WORD = 12'd3839;
  localparam logic [2:0]  CLOSE_DELAY = 3'd4;      // decision edge to close_valid edge

  // OPEN HALF STATE

  logic        fill_half;           // half that takes the next byte or entry
  logic [14:0] offset;
  logic [8:0]  entry_count;
  logic        record_continued;    // the open record has bytes in an earlier dataset
  logic [7:0]  dataset_number;

  logic        fill_free;
  logic        fill_open;

  assign fill_free = (half_state[fill_half] == STATE_FREE);
  assign fill_open = (half_state[fill_half] == STATE_OPEN);

  // RELEASE INFORMATION

  assign fill_usable = fill_free | fill_open;
  assign next_free = (half_state[!fill_half] == STATE_FREE);

  // A span writes at most word 0 of the next half and its first table entry.
  // It may therefore also enter the half that egress is sending, once egress
  // has issued every read of that half's first bank and its table copy has
  // ended. The half then opens when its last word has been sent, and a close
  // never waits for the other half to drain.
  logic [1:0] span_held;              // draining half that holds the bytes of a span
  logic       next_draining;

  assign next_draining = (half_state[!fill_half] == STATE_DRAINING);
  assign span_free = next_free | (next_draining & early_words_read[!fill_half] & copy_done[!fill_half]);
  assign fill_held = span_held[fill_half];
  assign room_ample = (offset[14:6] != LAST_BLOCK);
  assign table_ample = (entry_count <= 9'd508);
  assign table_room = (entry_count <= 9'd510);

  // room_fits[i] is set when the data area has room for 4 + i more bytes
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      room_fits[i] = room_ample | (offset[5:0] <= 6'(60 - i));
    end
  end

  // OFFSET LOOP

  logic        has_bytes;
  logic        has_entry;
  logic        last_word;
  logic [3:0]  select_sum;
  logic [14:0] offset_sum;
  logic        at_end;
  logic        span;
  logic        entry_in_next;
  logic        entry_in_fill;
  logic        table_close;
  logic        flush_close;
  logic        close_now;
  logic        flush_drop;
  logic [4:0]  nibble_sum;
  logic [10:0] upper_next;

  assign has_bytes = (beat_size != 4'd0);
  assign has_entry = beat_entry;
  assign last_word = (offset[14:3] == LAST_WORD);
  assign select_sum = {1'b0, offset[2:0]} + beat_size;

  // Carry select, so only the low nibble add sits in the loop
  assign nibble_sum = {1'b0, offset[3:0]} + {1'b0, beat_size};
  assign upper_next = offset[14:4] + 11'd1;
  assign offset_sum = {nibble_sum[4] ? upper_next : offset[14:4], nibble_sum[3:0]};

  // A beat is at most 8 bytes, so only a beat that starts in the last word can
  // reach the end of the data area. A record entry that spans also counts for
  // table_close, which is harmless because the span closes the half anyway.
  assign at_end = last_word & select_sum[3];
  assign span = at_end & (select_sum[2:0] != 3'd0);
  assign entry_in_next = span & beat_last;
  assign entry_in_fill = has_entry & !entry_in_next;
  assign table_close = has_entry & (entry_count == 9'd510);
  assign flush_close = beat_valid & beat_flush & fill_open;
  assign flush_drop = beat_valid & beat_flush & !fill_open;
  assign close_now = at_end | table_close | flush_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      offset <= '0;
      entry_count <= '0;
      record_continued <= 1'b0;
      dataset_number <= '0;
    end else begin
      if (close_now) begin
        fill_half <= !fill_half;
        offset <= span ? {12'd0, select_sum[2:0]} : 15'd0;
        entry_count <= entry_in_next ? 9'd1 : 9'd0;
        dataset_number <= dataset_number + 8'd1;
      end else if (has_bytes || has_entry) begin
        offset <= offset_sum;
        entry_count <= entry_count + {8'd0, entry_in_fill};
      end
      if (beat_valid && beat_last) begin
        record_continued <= 1'b0;
      end else if (at_end) begin
        record_continued <= 1'b1;
      end
    end
  end

  // PLACEMENT FOR THE ROTATOR (E2)

  logic [15:0] window_mask;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      window_mask[lane] = (5'(lane) >= {2'd0, offset[2:0]}) & (5'(lane) < {1'b0, select_sum});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
      place_mask <= '0;
      place_low_done <= 1'b0;
    end else begin
      place_valid <= has_bytes;
      place_mask <= window_mask;
      place_low_done <= select_sum[3];
    end
  end

  always_ff @(posedge clk) begin
    if (has_bytes) begin
      place_half <= fill_half;
      place_word <= offset[14:3];
      place_select <= offset[2:0];
      if (last_word) begin
        place_next_half <= !fill_half;
        place_next_word <= 12'd0;
      end else begin
        place_next_half <= fill_half;
        place_next_word <= offset[14:3] + 12'd1;
      end
    end
  end

  // TABLE ENTRIES

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      record_logged <= 1'b0;
      mark_logged <= 1'b0;
      truncated <= 1'b0;
    end else begin
      entry_valid <= has_entry;
      record_logged <= has_entry & beat_last;
      mark_logged <= has_entry & !beat_last;
      truncated <= has_entry & beat_truncated;
    end
  end

  always_ff @(posedge clk) begin
    if (has_entry) begin
      entry_half <= entry_in_next ? !fill_half : fill_half;
      entry_index <= entry_in_next ? 9'd1 : entry_count + 9'd1;
      entry_word[31:30] <= beat_last ? 2'd1 : beat_mark;
      entry_word[29] <= beat_truncated;
      entry_word[28] <= beat_last & (record_continued | span);
      entry_word[27:15] <= '0;
      entry_word[14:0] <= entry_in_next ? {12'd0, select_sum[2:0]} : offset_sum;
    end
  end

  // CLOSES

  // A close is announced once the half's last write has left the write port
  // two cycles earlier, which is CLOSE_DELAY edges after the decision.
  logic [1:0][2:0]  close_wait;
  logic [1:0][14:0] pending_bytes;
  logic [1:0][8:0]  pending_entries;
  logic [1:0][7:0]  pending_dataset;
  logic [1:0]       pending_flush;
  logic [1:0]       close_fire;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      close_fire[h] = (close_wait[h] == 3'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_wait <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (close_now && fill_half == 1'(h)) begin
          close_wait[h] <= CLOSE_DELAY;
        end else if (close_wait[h] != 3'd0) begin
          close_wait[h] <= close_wait[h] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      pending_bytes[fill_half] <= at_end ? DATA_BYTES : offset_sum;
      pending_entries[fill_half] <= entry_count + {8'd0, entry_in_fill};
      pending_dataset[fill_half] <= dataset_number;
      pending_flush[fill_half] <= flush_close;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      dataset_closed <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      close_valid <= |close_fire;
      dataset_closed <= |close_fire;
      flush_done <= flush_drop | (close_fire[0] & pending_flush[0]) | (close_fire[1] & pending_flush[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (|close_fire) begin
      close_half <= close_fire[1];
      close_bytes_used <= pending_bytes[close_fire[1]];
      close_entry_count <= pending_entries[close_fire[1]];
      close_dataset <= pending_dataset[close_fire[1]];
    end
  end

  // HALF STATES

  logic       drain_half;            // next half that egress reads
  logic [1:0] span_into;
  logic [1:0] drained;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      span_into[h] = span & (fill_half != 1'(h));
      drained[h] = half_drained & (drained_half == 1'(h));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state <= '0;
      half_full <= '0;
      drain_half <= 1'b0;
      span_held <= '0;
    end else begin
      if (half_drained) begin
        drain_half <= !drained_half;
      end
      for (int h = 0; h < 2; h++) begin
        case (half_state[h])
          STATE_FREE: begin
            if (fill_half == 1'(h) && (has_bytes || has_entry)) begin
              half_state[h] <= STATE_OPEN;
            end else if (span_into[h]) begin
              half_state[h] <= STATE_OPEN;
            end
          end
          STATE_OPEN: begin
            if (fill_half == 1'(h) && close_now) begin
              half_state[h] <= STATE_FULL;
            end
          end
          STATE_FULL: begin
            if (egress_half_active && drain_half == 1'(h) && close_wait[h] == 3'd0) begin
              half_state[h] <= STATE_DRAINING;
            end
          end
          default: begin
            if (drained[h]) begin
              half_state[h] <= (span_held[h] | span_into[h]) ? STATE_OPEN : STATE_FREE;
            end
          end
        endcase
        if (drained[h]) begin
          span_held[h] <= 1'b0;
        end else if (span_into[h] && half_state[h] == STATE_DRAINING) begin
          span_held[h] <= 1'b1;
        end
        if (close_fire[h]) begin
          half_full[h] <= 1'b1;
        end else if (drained[h]) begin
          half_full[h] <= 1'b0;
        end
      end
    end
  end

  // FLUSH REQUEST

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (flush_request) begin
      flush_pending <= 1'b1;
    end else if (flush_take) begin
      flush_pending <= 1'b0;
    end
  end

  // BIST START

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_GRANTED,
    BIST_RUN
  } bist_state_t;

  bist_state_t bist_state;
  logic [1:0]  drain_count;
  logic        pipeline_quiet;
  logic        copies_finished;
  logic        halves_free;

  assign pipeline_quiet = unpacker_empty & !place_valid & rotator_empty & (close_wait == '0) & !close_valid;
  assign pipeline_empty = pipeline_quiet;
  assign halves_free = (half_state[0] == STATE_FREE) & (half_state[1] == STATE_FREE);

  // A full or draining half must have its table copy finished
  assign copies_finished = (!half_state[0][1] | copy_done[0]) & (!half_state[1][1] | copy_done[1]);

  // The drain count covers the bank write register and the SRAM write edge
  // behind the last write that left the rotator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state <= BIST_IDLE;
      drain_count <= '0;
      bist_grant <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_grant <= 1'b0;
      bist_refused <= 1'b0;
      case (bist_state)
        BIST_IDLE: begin
          drain_count <= '0;
          if (bist_start_request) begin
            bist_state <= BIST_DRAIN;
          end
        end
        BIST_DRAIN: begin
          if (!pipeline_quiet) begin
            drain_count <= '0;
          end else if (drain_count != 2'd3) begin
            drain_count <= drain_count + 2'd1;
          end else if (copies_finished) begin
            if (halves_free) begin
              bist_grant <= 1'b1;
              bist_state <= BIST_GRANTED;
            end else begin
              bist_refused <= 1'b1;
              bist_state <= BIST_IDLE;
            end
          end
        end
        BIST_GRANTED: begin
          if (bist_active) begin
            bist_state <= BIST_RUN;
          end
        end
        default: begin
          if (!bist_active) begin
            bist_state <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  assign hold_reads = (bist_state != BIST_IDLE) | bist_active;

  // CLOCK ENABLE

  logic pulses_active;
  logic egress_start;

  assign pulses_active = entry_valid | close_valid | flush_done | record_logged | mark_logged | truncated | bist_grant | bist_refused;
  assign egress_start = egress_half_active & (half_state[drain_half] == STATE_FULL);
  assign clock_enable = unpacker_active | rotator_active | place_valid | pulses_active | (close_wait != '0) | flush_request | flush_pending | bist_start_request | (bist_state != BIST_IDLE) | half_drained | egress_start;

  // ASSERTIONS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((has_bytes || has_entry) && !fill_usable));
      assert (!(span && !span_free));
      assert (!(span_held[fill_half] && (has_bytes || has_entry)));
      assert (!(close_now && close_wait[fill_half] != 3'd0));
    end
  end

endmodule
