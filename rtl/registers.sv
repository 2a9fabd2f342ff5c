// Control and status registers behind the ring request handshake.
module registers (
  input  logic            clk,
  input  logic            gated_clk,
  input  logic            rst_n,
  input  logic            request,
  input  logic [5:0]      request_address,
  input  logic [31:0]     request_data,
  input  logic            request_read,
  output logic            acknowledge,
  output logic [31:0]     answer_data,
  output logic            irq_level,
  output logic            stream_enable,
  output logic            flush_request,
  output logic            bist_start_request,
  input  logic [1:0][1:0] half_state,
  input  logic            pipeline_empty,
  input  logic            fifo_empty,
  input  logic            flush_done,
  input  logic            record_logged,
  input  logic            mark_logged,
  input  logic            dataset_closed,
  input  logic            protocol_error,
  input  logic            truncated,
  input  logic            bist_grant,
  input  logic            bist_refused,
  input  logic            ingress_link_up,
  input  logic            ingress_overrun_toggle,
  output logic            bist_run,
  output logic [9:0]      bist_mask,
  output logic [9:0]      bist_inject_mask,
  input  logic            bist_done,
  input  logic [9:0]      bist_result,
  input  logic            bist_active,
  output logic            registers_clock_enable
);

  localparam logic [5:0] ADDRESS_IDENT = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_ERROR = 6'h03;
  localparam logic [5:0] ADDRESS_RECORD_COUNT = 6'h04;
  localparam logic [5:0] ADDRESS_MARK_COUNT = 6'h05;
  localparam logic [5:0] ADDRESS_DATASET_COUNT = 6'h06;
  localparam logic [5:0] ADDRESS_BIST_CONTROL = 6'h07;
  localparam logic [5:0] ADDRESS_BIST_RESULT = 6'h08;
  localparam logic [5:0] ADDRESS_IRQ_STATUS = 6'h09;
  localparam logic [5:0] ADDRESS_IRQ_MASK = 6'h0A;
  localparam logic [31:0] IDENT = 32'h4746_0001;

  // SYNCHRONIZERS

  logic request_synced;
  logic link_up_synced;
  logic overrun_synced;

  sync_bit #(
    .STAGES(2)
  ) u_sync_request (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (request),
    .data_out(request_synced)
  );

  sync_bit #(
    .STAGES(2)
  ) u_sync_link_up (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (ingress_link_up),
    .data_out(link_up_synced)
  );

  // Two more stages than the link state, so that an ingress reset, which
  // clears the toggle, is seen here as a link drop before the toggle moves.
  sync_bit #(
    .STAGES(4)
  ) u_sync_overrun (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (ingress_overrun_toggle),
    .data_out(overrun_synced)
  );

  // The overrun toggle is only compared once the synchronizer has filled
  // after a core reset, to avoid a false event from its reset value.
  logic [1:0] prime_count;
  logic       primed;
  logic       overrun_seen;
  logic       overrun_event;

  assign primed = (prime_count == 2'd3);
  assign overrun_event = primed & link_up_synced & (overrun_synced != overrun_seen);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_count <= '0;
      overrun_seen <= 1'b0;
    end else begin
      if (!primed) begin
        prime_count <= prime_count + 2'd1;
      end
      overrun_seen <= overrun_synced;
    end
  end

  // HANDSHAKE

  // A request still high from before a core reset is ignored until it has
  // been seen low, so it never takes effect in the new state. The
  // synchronizer reads low while it fills after the reset, so the request is
  // only judged once it is primed.
  logic armed;
  logic access;
  logic write_access;

  assign access = request_synced & armed & !acknowledge;
  assign write_access = access & !request_read;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (primed && !request_synced) begin
        armed <= 1'b1;
      end
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  logic write_control;
  logic write_error;
  logic write_bist_control;
  logic write_irq_status;
  logic write_irq_mask;

  assign write_control = write_access && (request_address == ADDRESS_CONTROL);
  assign write_error = write_access && (request_address == ADDRESS_ERROR);
  assign write_bist_control = write_access && (request_address == ADDRESS_BIST_CONTROL);
  assign write_irq_status = write_access && (request_address == ADDRESS_IRQ_STATUS);
  assign write_irq_mask = write_access && (request_address == ADDRESS_IRQ_MASK);

  // CONTROL

  logic flush_pending;
  logic bist_pending;
  logic flush_start;
  logic bist_start;

  assign flush_start = write_control && request_data[1] && (!flush_pending || flush_done);
  assign bist_start = write_control && request_data[2] && !bist_pending;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_enable <= 1'b1;
      flush_pending <= 1'b0;
      bist_pending <= 1'b0;
      flush_request <= 1'b0;
      bist_start_request <= 1'b0;
    end else begin
      if (write_control) begin
        stream_enable <= request_data[0];
      end
      if (flush_start) begin
        flush_pending <= 1'b1;
      end else if (flush_done) begin
        flush_pending <= 1'b0;
      end
      if (bist_start) begin
        bist_pending <= 1'b1;
      end else if (bist_refused || bist_done) begin
        bist_pending <= 1'b0;
      end
      flush_request <= flush_start;
      bist_start_request <= bist_start;
    end
  end

  // ERROR AND INTERRUPT STATUS

  // A hardware set in the cycle of a clearing write wins
  logic [3:0] error;
  logic [3:0] error_set;
  logic [2:0] irq_status;
  logic [2:0] irq_set;
  logic [2:0] irq_mask;
  logic       irq_any;

  assign error_set = {overrun_event, bist_refused, truncated, protocol_error};
  assign irq_set = {bist_done, error_set != '0, dataset_closed};
  assign irq_any = (irq_status & irq_mask) != '0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      irq_status <= '0;
      irq_mask <= '0;
      irq_level <= 1'b0;
    end else begin
      if (write_error) begin
        error <= (error & ~request_data[3:0]) | error_set;
      end else begin
        error <= error | error_set;
      end
      if (write_irq_status) begin
        irq_status <= (irq_status & ~request_data[2:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (write_irq_mask) begin
        irq_mask <= request_data[2:0];
      end
      irq_level <= irq_any;
    end
  end

  // COUNTERS

  logic [31:0] record_count;
  logic [31:0] mark_count;
  logic [31:0] dataset_count;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= '0;
      mark_count <= '0;
      dataset_count <= '0;
    end else begin
      if (record_logged) begin
        record_count <= record_count + 32'd1;
      end
      if (mark_logged) begin
        mark_count <= mark_count + 32'd1;
      end
      if (dataset_closed) begin
        dataset_count <= dataset_count + 32'd1;
      end
    end
  end

  // BIST CONTROL AND RESULT

  logic       result_done;
  logic [9:0] result_fail;

  assign bist_run = bist_grant;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mask <= 10'h3FF;
      bist_inject_mask <= '0;
      result_done <= 1'b0;
      result_fail <= '0;
    end else begin
      if (write_bist_control) begin
        bist_mask <= request_data[9:0];
        bist_inject_mask <= request_data[25:16];
      end
      if (bist_grant) begin
        result_done <= 1'b0;
        result_fail <= '0;
      end else if (bist_done) begin
        result_done <= 1'b1;
        result_fail <= bist_result;
      end
    end
  end

  // READ

  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      ADDRESS_IDENT: read_value = IDENT;
      ADDRESS_CONTROL: read_value = {29'd0, bist_pending, flush_pending, stream_enable};
      ADDRESS_STATUS: read_value = {24'd0, pipeline_empty, bist_pending | bist_active, fifo_empty, link_up_synced,
                                    half_state[1], half_state[0]};
      ADDRESS_ERROR: read_value = {28'd0, error};
      ADDRESS_RECORD_COUNT: read_value = record_count;
      ADDRESS_MARK_COUNT: read_value = mark_count;
      ADDRESS_DATASET_COUNT: read_value = dataset_count;
      ADDRESS_BIST_CONTROL: read_value = {6'd0, bist_inject_mask, 6'd0, bist_mask};
      ADDRESS_BIST_RESULT: read_value = {result_done, 21'd0, result_fail};
      ADDRESS_IRQ_STATUS: read_value = {29'd0, irq_status};
      ADDRESS_IRQ_MASK: read_value = {29'd0, irq_mask};
      default: read_value = '0;
    endcase
  end

  // Held for the ring side until the next read. The core reset leaves it, so
  // that a read whose acknowledge has already entered the ring side's
  // synchronizer when the reset clears acknowledge is answered with its value.
  always_ff @(posedge gated_clk) begin
    if (access && request_read) begin
      answer_data <= read_value;
    end
  end

  // ROOT GATE ENABLE

  assign registers_clock_enable = (request_synced != acknowledge)
                                | (!armed && !request_synced)
                                | !primed
                                | (overrun_synced != overrun_seen)
                                | flush_request
                                | bist_start_request
                                | flush_done
                                | record_logged
                                | mark_logged
                                | dataset_closed
                                | protocol_error
                                | truncated
                                | bist_grant
                                | bist_refused
                                | bist_done
                                | (irq_level != irq_any);

endmodule
