// Genet-FMT core: units, root clock gates, reset synchronizers and scan-out multiplexers.
module genet_core #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ingress_clk,
  input  logic        ingress_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ingress_valid,
  input  logic        ingress_control,
  input  logic [31:0] ingress_data,
  output logic        ingress_credit,
  output logic        egress_clk,
  output logic        egress_valid,
  output logic        egress_first,
  output logic [31:0] egress_data,
  input  logic        egress_credit,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        ring_irq
);

  // RESETS

  logic core_reset_n;
  logic ingress_reset_n;
  logic ring_reset_n;
  logic ingress_ready;     // ingress domain out of reset, seen in clk
  logic read_clear;

  reset_sync u_reset_core (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  reset_sync u_reset_ingress (
    .clk      (ingress_clk),
    .rst_n_in (ingress_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ingress_reset_n)
  );

  reset_sync u_reset_ring (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  // The ingress reset reaches the FIFO read side and the packer only as a
  // synchronized level, so the clk domain never samples a changing pointer.
  sync_bit #(
    .STAGES(2)
  ) u_sync_ingress_reset (
    .clk     (clk),
    .rst_n   (core_reset_n),
    .data_in (ingress_reset_n),
    .data_out(ingress_ready)
  );

  assign read_clear = ~ingress_ready;

  // ROOT CLOCK GATES

  // Every root gate is open while its domain is in reset and for one edge
  // after, so each flop behind it is clocked into its reset state even when
  // the reset input never toggled.

  logic packer_clock_enable;
  logic fifo_read_clock_enable;
  logic half_a_clock_enable;
  logic half_b_clock_enable;
  logic tables_clock_enable;
  logic egress_clock_enable;
  logic bist_clock_enable;
  logic registers_clock_enable;
  logic ingress_clock_enable;
  logic ring_clock_enable;

  logic clk_packer;
  logic clk_half_a;
  logic clk_half_b;
  logic clk_tables;
  logic clk_egress;
  logic clk_bist;
  logic clk_registers;
  logic clk_ingress;
  logic clk_ring;

  clock_gate u_gate_packer (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .enable   (packer_clock_enable | fifo_read_clock_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_packer)
  );

  clock_gate u_gate_half_a (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .enable   (half_a_clock_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_half_a)
  );

  clock_gate u_gate_half_b (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .enable   (half_b_clock_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_half_b)
  );

  clock_gate u_gate_tables (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .enable   (tables_clock_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_tables)
  );

  clock_gate u_gate_egress (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .enable   (egress_clock_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_egress)
  );

  clock_gate u_gate_bist (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .enable   (bist_clock_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_bist)
  );

  clock_gate u_gate_registers (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .enable   (registers_clock_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_registers)
  );

  clock_gate u_gate_ingress (
    .clk      (ingress_clk),
    .reset_n  (ingress_reset_n),
    .enable   (ingress_clock_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_ingress)
  );

  clock_gate u_gate_ring (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .enable   (ring_clock_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_ring)
  );

  // INGRESS

  logic        fifo_write_valid;
  logic [32:0] fifo_write_word;
  logic        fifo_write_clear;
  logic        fifo_write_full;
  logic [4:0]  read_pointer_even;
  logic [4:0]  read_pointer_odd;
  logic        link_up;
  logic        overrun_toggle;
  logic        fifo_read_ready;

  ingress_port u_ingress_port (
    .ingress_clk         (ingress_clk),
    .gated_clk           (clk_ingress),
    .rst_n               (ingress_reset_n),
    .core_rst_n          (fifo_read_ready),
    .ingress_valid       (ingress_valid),
    .ingress_control     (ingress_control),
    .ingress_data        (ingress_data),
    .ingress_credit      (ingress_credit),
    .write_valid         (fifo_write_valid),
    .write_word          (fifo_write_word),
    .write_clear         (fifo_write_clear),
    .write_full          (fifo_write_full),
    .read_pointer_even   (read_pointer_even),
    .read_pointer_odd    (read_pointer_odd),
    .link_up             (link_up),
    .overrun_toggle      (overrun_toggle),
    .ingress_clock_enable(ingress_clock_enable)
  );

  logic [2:0]       head_valid;
  logic [2:0][32:0] head_word;
  logic [1:0]       take;
  logic             fifo_empty;

  ingress_fifo u_ingress_fifo (
    .write_clk        (clk_ingress),
    .ingress_clk      (ingress_clk),
    .write_rst_n      (ingress_reset_n),
    .write_clear      (fifo_write_clear),
    .write_valid      (fifo_write_valid),
    .write_word       (fifo_write_word),
    .write_full       (fifo_write_full),
    .read_pointer_even(read_pointer_even),
    .read_pointer_odd (read_pointer_odd),
    .read_clk         (clk_packer),
    .clk              (clk),
    .read_rst_n       (core_reset_n),
    .read_clear       (read_clear),
    .head_valid       (head_valid),
    .head_word        (head_word),
    .take             (take),
    .fifo_empty       (fifo_empty),
    .read_ready       (fifo_read_ready),
    .read_clock_enable(fifo_read_clock_enable)
  );

  // PACKER

  logic                 stream_enable;
  logic                 protocol_error;
  logic                 hold_reads;
  logic                 flush_pending;
  logic                 flush_take;
  logic                 fill_usable;
  logic                 room_ample;
  logic [4:0]           room_fits;
  logic                 table_ample;
  logic                 table_room;
  logic                 next_free;
  logic                 span_free;
  logic                 fill_held;
  logic                 beat_valid;
  logic [LANES*8-1:0]   beat_data;
  logic [3:0]           beat_count;
  logic [3:0]           beat_size;
  logic                 beat_entry;
  logic                 beat_first;
  logic                 beat_last;
  logic                 beat_truncated;
  logic [1:0]           beat_mark;
  logic                 beat_flush;
  logic                 record_end_left;
  logic                 unpacker_empty;
  logic                 unpacker_active;

  unpacker #(
    .LANES(LANES)
  ) u_unpacker (
    .clk            (clk_packer),
    .rst_n          (core_reset_n),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .take           (take),
    .read_clear     (read_clear),
    .stream_enable  (stream_enable),
    .protocol_error (protocol_error),
    .hold_reads     (hold_reads),
    .flush_pending  (flush_pending),
    .flush_take     (flush_take),
    .fill_usable    (fill_usable),
    .room_ample     (room_ample),
    .room_fits      (room_fits),
    .table_ample    (table_ample),
    .table_room     (table_room),
    .next_free      (next_free),
    .span_free      (span_free),
    .fill_held      (fill_held),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_count     (beat_count),
    .beat_size      (beat_size),
    .beat_entry     (beat_entry),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_truncated (beat_truncated),
    .beat_mark      (beat_mark),
    .beat_flush     (beat_flush),
    .record_end_left(record_end_left),
    .unpacker_empty (unpacker_empty),
    .unpacker_active(unpacker_active)
  );

  logic [LANES*8-1:0] crc_beat_data;
  logic [3:0]         crc_beat_count;
  logic               crc_beat_last;
  logic [31:0]        crc_value;

  crc32c #(
    .LANES(LANES)
  ) u_crc32c (
    .clk           (clk_packer),
    .rst_n         (core_reset_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_count    (beat_count),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .crc_beat_data (crc_beat_data),
    .crc_beat_count(crc_beat_count),
    .crc_beat_last (crc_beat_last),
    .crc_value     (crc_value)
  );

  logic        place_valid;
  logic        place_half;
  logic [11:0] place_word;
  logic [2:0]  place_select;
  logic        place_next_half;
  logic [11:0] place_next_word;
  logic [15:0] place_mask;
  logic        place_low_done;
  logic        rotator_empty;
  logic        rotator_active;

  logic        entry_valid;
  logic        entry_half;
  logic [8:0]  entry_index;
  logic [31:0] entry_word;
  logic        close_valid;
  logic        close_half;
  logic [14:0] close_bytes_used;
  logic [8:0]  close_entry_count;
  logic [7:0]  close_dataset;

  logic [1:0]       copy_done;
  logic [1:0][14:0] half_bytes_used;
  logic [1:0][8:0]  half_entry_count;
  logic [1:0]       half_full;
  logic             half_drained;
  logic             drained_half;
  logic             egress_half_active;
  logic [1:0]       early_words_read;

  logic             flush_request;
  logic             bist_start_request;
  logic             bist_active;
  logic [1:0][1:0]  half_state;
  logic             pipeline_empty;
  logic             flush_done;
  logic             record_logged;
  logic             mark_logged;
  logic             dataset_closed;
  logic             truncated;
  logic             bist_grant;
  logic             bist_refused;

  packer_control u_packer_control (
    .clk               (clk_packer),
    .rst_n             (core_reset_n),
    .beat_valid        (beat_valid),
    .beat_size         (beat_size),
    .beat_entry        (beat_entry),
    .beat_last         (beat_last),
    .beat_truncated    (beat_truncated),
    .beat_mark         (beat_mark),
    .beat_flush        (beat_flush),
    .hold_reads        (hold_reads),
    .flush_pending     (flush_pending),
    .flush_take        (flush_take),
    .fill_usable       (fill_usable),
    .room_ample        (room_ample),
    .room_fits         (room_fits),
    .table_ample       (table_ample),
    .table_room        (table_room),
    .next_free         (next_free),
    .span_free         (span_free),
    .fill_held         (fill_held),
    .unpacker_empty    (unpacker_empty),
    .unpacker_active   (unpacker_active),
    .place_valid       (place_valid),
    .place_half        (place_half),
    .place_word        (place_word),
    .place_select      (place_select),
    .place_next_half   (place_next_half),
    .place_next_word   (place_next_word),
    .place_mask        (place_mask),
    .place_low_done    (place_low_done),
    .rotator_empty     (rotator_empty),
    .rotator_active    (rotator_active),
    .entry_valid       (entry_valid),
    .entry_half        (entry_half),
    .entry_index       (entry_index),
    .entry_word        (entry_word),
    .close_valid       (close_valid),
    .close_half        (close_half),
    .close_bytes_used  (close_bytes_used),
    .close_entry_count (close_entry_count),
    .close_dataset     (close_dataset),
    .copy_done         (copy_done),
    .half_full         (half_full),
    .half_drained      (half_drained),
    .drained_half      (drained_half),
    .egress_half_active(egress_half_active),
    .early_words_read  (early_words_read),
    .flush_request     (flush_request),
    .bist_start_request(bist_start_request),
    .bist_active       (bist_active),
    .half_state        (half_state),
    .pipeline_empty    (pipeline_empty),
    .flush_done        (flush_done),
    .record_logged     (record_logged),
    .mark_logged       (mark_logged),
    .dataset_closed    (dataset_closed),
    .truncated         (truncated),
    .bist_grant        (bist_grant),
    .bist_refused      (bist_refused),
    .clock_enable      (packer_clock_enable)
  );

  logic        bank_write_valid;
  logic [2:0]  bank_write_bank;
  logic [9:0]  bank_write_address;
  logic [63:0] bank_write_data;
  logic [7:0]  bank_write_mask;

  rotator #(
    .LANES(LANES)
  ) u_rotator (
    .clk               (clk_packer),
    .rst_n             (core_reset_n),
    .crc_beat_data     (crc_beat_data),
    .crc_beat_count    (crc_beat_count),
    .crc_beat_last     (crc_beat_last),
    .crc_value         (crc_value),
    .place_valid       (place_valid),
    .place_half        (place_half),
    .place_word        (place_word),
    .place_select      (place_select),
    .place_next_half   (place_next_half),
    .place_next_word   (place_next_word),
    .place_mask        (place_mask),
    .place_low_done    (place_low_done),
    .record_end_left   (record_end_left),
    .bank_write_valid  (bank_write_valid),
    .bank_write_bank   (bank_write_bank),
    .bank_write_address(bank_write_address),
    .bank_write_data   (bank_write_data),
    .bank_write_mask   (bank_write_mask),
    .rotator_empty     (rotator_empty),
    .rotator_active    (rotator_active)
  );

  // BUFFER AND TABLES

  logic        copy_write_valid;
  logic        copy_write_half;
  logic [9:0]  copy_write_address;
  logic [63:0] copy_write_data;
  logic        bank_read_valid;
  logic [2:0]  bank_read_bank;
  logic [9:0]  bank_read_address;
  logic [63:0] bank_read_data;

  logic [9:0]  bist_select;
  logic        bist_enable;
  logic        bist_write;
  logic        bist_read;
  logic [9:0]  bist_address;
  logic        bist_background;
  logic        bist_invert;
  logic        bist_compare;
  logic        bist_clear;
  logic [9:0]  bist_inject;
  logic [9:0]  bist_fail;

  buffer_banks u_buffer_banks (
    .clk_half_a         (clk_half_a),
    .clk_half_b         (clk_half_b),
    .rst_n              (core_reset_n),
    .bank_write_valid   (bank_write_valid),
    .bank_write_bank    (bank_write_bank),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_mask    (bank_write_mask),
    .copy_write_valid   (copy_write_valid),
    .copy_write_half    (copy_write_half),
    .copy_write_address (copy_write_address),
    .copy_write_data    (copy_write_data),
    .bank_read_valid    (bank_read_valid),
    .bank_read_bank     (bank_read_bank),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .half_a_clock_enable(half_a_clock_enable),
    .half_b_clock_enable(half_b_clock_enable),
    .bist_active        (bist_active),
    .bist_select        (bist_select[7:0]),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_background    (bist_background),
    .bist_invert        (bist_invert),
    .bist_compare       (bist_compare),
    .bist_clear         (bist_clear),
    .bist_inject        (bist_inject[7:0]),
    .bist_fail          (bist_fail[7:0])
  );

  table_stage u_table_stage (
    .clk_tables         (clk_tables),
    .rst_n              (core_reset_n),
    .entry_valid        (entry_valid),
    .entry_half         (entry_half),
    .entry_index        (entry_index),
    .entry_word         (entry_word),
    .close_valid        (close_valid),
    .close_half         (close_half),
    .close_bytes_used   (close_bytes_used),
    .close_entry_count  (close_entry_count),
    .close_dataset      (close_dataset),
    .half_drained       (half_drained),
    .drained_half       (drained_half),
    .copy_write_valid   (copy_write_valid),
    .copy_write_half    (copy_write_half),
    .copy_write_address (copy_write_address),
    .copy_write_data    (copy_write_data),
    .copy_done          (copy_done),
    .half_bytes_used    (half_bytes_used),
    .half_entry_count   (half_entry_count),
    .tables_clock_enable(tables_clock_enable),
    .bist_active        (bist_active),
    .bist_select        (bist_select[9:8]),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address[8:0]),
    .bist_background    (bist_background),
    .bist_invert        (bist_invert),
    .bist_compare       (bist_compare),
    .bist_clear         (bist_clear),
    .bist_inject        (bist_inject[9:8]),
    .bist_fail          (bist_fail[9:8])
  );

  // EGRESS

  logic [31:0] egress_data_functional;

  egress_port u_egress_port (
    .clk                (clk),
    .clk_egress         (clk_egress),
    .rst_n              (core_reset_n),
    .egress_clk         (egress_clk),
    .egress_valid       (egress_valid),
    .egress_first       (egress_first),
    .egress_data        (egress_data_functional),
    .egress_credit      (egress_credit),
    .egress_clock_enable(egress_clock_enable),
    .half_full          (half_full),
    .half_drained       (half_drained),
    .drained_half       (drained_half),
    .egress_half_active (egress_half_active),
    .early_words_read   (early_words_read),
    .copy_done          (copy_done),
    .half_bytes_used    (half_bytes_used),
    .half_entry_count   (half_entry_count),
    .bank_read_valid    (bank_read_valid),
    .bank_read_bank     (bank_read_bank),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data)
  );

  // The scan inputs stay tied low here; scan insertion connects each to the
  // last flop of its chain.
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_scan_out
    scan_mux u_scan_mux (
      .functional(egress_data_functional[bit_index]),
      .scan      (1'b0),
      .test_mode (test_mode),
      .pad_data  (egress_data[bit_index])
    );
  end

  // RING AND REGISTERS

  logic        request;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic        request_read;
  logic        acknowledge;
  logic [31:0] answer_data;
  logic        irq_level;

  ring_port u_ring_port (
    .ring_clk         (ring_clk),
    .gated_clk        (clk_ring),
    .rst_n            (ring_reset_n),
    .core_rst_n       (core_reset_n),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .ring_irq         (ring_irq),
    .request          (request),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_read     (request_read),
    .acknowledge      (acknowledge),
    .answer_data      (answer_data),
    .irq_level        (irq_level),
    .ring_clock_enable(ring_clock_enable)
  );

  logic       bist_run;
  logic [9:0] bist_mask;
  logic [9:0] bist_inject_mask;
  logic       bist_done;
  logic [9:0] bist_result;

  registers u_registers (
    .clk                   (clk),
    .gated_clk             (clk_registers),
    .rst_n                 (core_reset_n),
    .request               (request),
    .request_address       (request_address),
    .request_data          (request_data),
    .request_read          (request_read),
    .acknowledge           (acknowledge),
    .answer_data           (answer_data),
    .irq_level             (irq_level),
    .stream_enable         (stream_enable),
    .flush_request         (flush_request),
    .bist_start_request    (bist_start_request),
    .half_state            (half_state),
    .pipeline_empty        (pipeline_empty),
    .fifo_empty            (fifo_empty),
    .flush_done            (flush_done),
    .record_logged         (record_logged),
    .mark_logged           (mark_logged),
    .dataset_closed        (dataset_closed),
    .protocol_error        (protocol_error),
    .truncated             (truncated),
    .bist_grant            (bist_grant),
    .bist_refused          (bist_refused),
    .ingress_link_up       (link_up),
    .ingress_overrun_toggle(overrun_toggle),
    .bist_run              (bist_run),
    .bist_mask             (bist_mask),
    .bist_inject_mask      (bist_inject_mask),
    .bist_done             (bist_done),
    .bist_result           (bist_result),
    .bist_active           (bist_active),
    .registers_clock_enable(registers_clock_enable)
  );

  memory_bist u_memory_bist (
    .clk              (clk_bist),
    .rst_n            (core_reset_n),
    .bist_run         (bist_run),
    .bist_mask        (bist_mask),
    .bist_inject_mask (bist_inject_mask),
    .bist_done        (bist_done),
    .bist_result      (bist_result),
    .bist_active      (bist_active),
    .bist_clock_enable(bist_clock_enable),
    .bist_select      (bist_select),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_background  (bist_background),
    .bist_invert      (bist_invert),
    .bist_compare     (bist_compare),
    .bist_clear       (bist_clear),
    .bist_inject      (bist_inject),
    .bist_fail        (bist_fail)
  );

endmodule
