module cuanza_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_clk,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [23:0] out_data,
  input  logic        out_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]  scan_out
);

  localparam int NUM_CONTEXTS = 8;

  // chains are stitched after placement
  assign scan_out = 3'b000;

  // clocks and resets
  logic core_rst_n;
  logic in_rst_n;
  logic spi_rst_n;
  logic spi_hold_rst_n;
  logic in_clock;
  logic spi_clock;
  logic soft_request;
  logic soft_reset;

  reset_control u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .in_clk(in_clk),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .test_mode(test_mode),
    .soft_request(soft_request),
    .core_rst_n(core_rst_n),
    .in_rst_n(in_rst_n),
    .spi_rst_n(spi_rst_n),
    .spi_hold_rst_n(spi_hold_rst_n),
    .in_clock(in_clock),
    .spi_clock(spi_clock),
    .soft_reset(soft_reset)
  );

  // global stall
  logic front_stall;
  logic back_stall;
  logic stall;

  assign stall = front_stall | back_stall;

  // input port
  logic        fifo_valid;
  logic [15:0] fifo_data;
  logic        fifo_first;
  logic        fifo_pop;
  logic        overflow_pulse;

  input_fifo u_input (
    .in_clk(in_clock),
    .in_rst_n(in_rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(soft_reset),
    .test_mode(test_mode),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_first(fifo_first),
    .fifo_pop(fifo_pop),
    .overflow_pulse(overflow_pulse)
  );

  // frame control
  logic [9:0]  cfg_nx_m1;
  logic [6:0]  cfg_nz_m1;
  logic [15:0] cfg_ny_m1;
  logic        start_request;
  logic        write_buffer_empty;
  logic        bist_busy;
  logic        frame_done;
  logic        frame_active;
  logic        table_ready;
  logic        start_refused;
  logic        framing_error;
  logic        discard_pulse;
  logic        sample_taken;
  logic        fifo_busy;
  logic        frame_start;
  logic        clear_active;
  logic [10:0] clear_address;
  logic        s1_valid;
  logic [15:0] s1_sample;
  logic [9:0]  s1_column;
  logic [6:0]  s1_band;
  logic        s1_first_column;
  logic        s1_end;

  frame_control u_frame (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(soft_reset),
    .stall(stall),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_first(fifo_first),
    .fifo_pop(fifo_pop),
    .cfg_nx_m1(cfg_nx_m1),
    .cfg_nz_m1(cfg_nz_m1),
    .cfg_ny_m1(cfg_ny_m1),
    .start_request(start_request),
    .write_buffer_empty(write_buffer_empty),
    .bist_busy(bist_busy),
    .frame_done(frame_done),
    .frame_active(frame_active),
    .table_ready(table_ready),
    .start_refused(start_refused),
    .framing_error(framing_error),
    .discard_pulse(discard_pulse),
    .sample_taken(sample_taken),
    .fifo_busy(fifo_busy),
    .frame_start(frame_start),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .s1_valid(s1_valid),
    .s1_sample(s1_sample),
    .s1_column(s1_column),
    .s1_band(s1_band),
    .s1_first_column(s1_first_column),
    .s1_end(s1_end)
  );

  // memory test bus
  logic        bist_mode;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [10:0] bist_addr;
  logic        bist_wdata;
  logic        bist_expect;
  logic        bist_clear;
  logic [9:0]  bist_fail;

  // line buffer
  logic [15:0] previous_band;

  line_buffer u_line (
    .clk(clk),
    .rst_n(core_rst_n),
    .stall(stall),
    .s1_valid(s1_valid),
    .s1_sample(s1_sample),
    .s1_column(s1_column),
    .s1_band(s1_band),
    .s1_end(s1_end),
    .previous_band(previous_band),
    .bist_mode(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[9:8])
  );

  // predictor
  logic        s3_table;
  logic [6:0]  s3_band;
  logic [7:0]  s3_key;
  logic        s4_valid;
  logic [15:0] s4_sample;
  logic [15:0] s4_p;
  logic [17:0] s4_current_sum;
  logic [17:0] s4_previous_sum;
  logic        s4_first_column;
  logic        s4_end;

  predictor u_pred (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(soft_reset),
    .stall(stall),
    .s1_valid(s1_valid),
    .s1_sample(s1_sample),
    .s1_band(s1_band),
    .s1_first_column(s1_first_column),
    .s1_end(s1_end),
    .previous_band(previous_band),
    .s3_table(s3_table),
    .s3_band(s3_band),
    .s3_key(s3_key),
    .s4_valid(s4_valid),
    .s4_sample(s4_sample),
    .s4_p(s4_p),
    .s4_current_sum(s4_current_sum),
    .s4_previous_sum(s4_previous_sum),
    .s4_first_column(s4_first_column),
    .s4_end(s4_end)
  );

  // lookup tables
  logic [15:0] s5_sample;
  logic [15:0] candidate_v0;
  logic [15:0] candidate_v1;

  table_unit u_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .soft_reset(soft_reset),
    .stall(stall),
    .s3_table(s3_table),
    .s3_band(s3_band),
    .s3_key(s3_key),
    .s5_sample(s5_sample),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .candidate_v0(candidate_v0),
    .candidate_v1(candidate_v1),
    .front_stall(front_stall),
    .write_buffer_empty(write_buffer_empty),
    .bist_mode(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[7:0])
  );

  // selector
  logic        s8_valid;
  logic [15:0] s8_sample;
  logic [15:0] s8_pred;
  logic        s8_first_column;
  logic        s8_end;

  selector u_select (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(soft_reset),
    .stall(stall),
    .s4_valid(s4_valid),
    .s4_sample(s4_sample),
    .s4_p(s4_p),
    .s4_current_sum(s4_current_sum),
    .s4_previous_sum(s4_previous_sum),
    .s4_first_column(s4_first_column),
    .s4_end(s4_end),
    .candidate_v0(candidate_v0),
    .candidate_v1(candidate_v1),
    .s5_sample(s5_sample),
    .s8_valid(s8_valid),
    .s8_sample(s8_sample),
    .s8_pred(s8_pred),
    .s8_first_column(s8_first_column),
    .s8_end(s8_end)
  );

  // residual and context
  logic        s9_valid;
  logic        s9_end;
  logic [4:0]  s9_class;
  logic [4:0]  s9_raw_length;
  logic [15:0] s9_raw_value;
  logic [2:0]  s9_context;

  residual #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_resid (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(soft_reset),
    .stall(stall),
    .s8_valid(s8_valid),
    .s8_sample(s8_sample),
    .s8_pred(s8_pred),
    .s8_first_column(s8_first_column),
    .s8_end(s8_end),
    .s9_valid(s9_valid),
    .s9_end(s9_end),
    .s9_class(s9_class),
    .s9_raw_length(s9_raw_length),
    .s9_raw_value(s9_raw_value),
    .s9_context(s9_context)
  );

  // frequency model
  logic        s10_valid;
  logic        s10_end;
  logic [11:0] s10_cumulative;
  logic [11:0] s10_frequency;
  logic [4:0]  s10_raw_length;
  logic [15:0] s10_raw_value;

  context_model #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_model (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .soft_reset(soft_reset),
    .stall(stall),
    .frame_start(frame_start),
    .s9_valid(s9_valid),
    .s9_end(s9_end),
    .s9_class(s9_class),
    .s9_raw_length(s9_raw_length),
    .s9_raw_value(s9_raw_value),
    .s9_context(s9_context),
    .s10_valid(s10_valid),
    .s10_end(s10_end),
    .s10_cumulative(s10_cumulative),
    .s10_frequency(s10_frequency),
    .s10_raw_length(s10_raw_length),
    .s10_raw_value(s10_raw_value)
  );

  // range coder
  logic        s12_valid;
  logic        s12_flush;
  logic [40:0] s12_low;
  logic [3:0]  s12_shift;
  logic [4:0]  s12_raw_length;

  range_coder u_coder (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(soft_reset),
    .stall(stall),
    .frame_start(frame_start),
    .s10_valid(s10_valid),
    .s10_end(s10_end),
    .s10_cumulative(s10_cumulative),
    .s10_frequency(s10_frequency),
    .s10_raw_length(s10_raw_length),
    .s10_raw_value(s10_raw_value),
    .s12_valid(s12_valid),
    .s12_flush(s12_flush),
    .s12_low(s12_low),
    .s12_shift(s12_shift),
    .s12_raw_length(s12_raw_length)
  );

  // packer and output
  logic        fifo_space;
  logic        push;
  logic [23:0] push_data;
  logic        head_valid;
  logic [23:0] head_data;
  logic        taken;

  packer u_packer (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(soft_reset),
    .stall(stall),
    .frame_start(frame_start),
    .s12_valid(s12_valid),
    .s12_flush(s12_flush),
    .s12_low(s12_low),
    .s12_shift(s12_shift),
    .s12_raw_length(s12_raw_length),
    .fifo_space(fifo_space),
    .push(push),
    .push_data(push_data),
    .back_stall(back_stall),
    .frame_done(frame_done)
  );

  output_fifo u_ofifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .soft_reset(soft_reset),
    .push(push),
    .push_data(push_data),
    .space(fifo_space),
    .held(out_valid),
    .taken(taken),
    .head_valid(head_valid),
    .head_data(head_data)
  );

  output_stage u_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(soft_reset),
    .head_valid(head_valid),
    .head_data(head_data),
    .taken(taken),
    .out_ready(out_ready),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  // configuration and status
  logic [16:0][15:0] register_words;
  logic              write_toggle;
  logic [6:0]        write_address;
  logic [15:0]       write_data;
  logic              bist_start_request;
  logic              bist_done;
  logic              bist_refused;

  spi_slave u_spi (
    .spi_clock(spi_clock),
    .spi_rst_n(spi_rst_n),
    .hold_rst_n(spi_hold_rst_n),
    .test_mode(test_mode),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .register_words(register_words),
    .write_toggle(write_toggle),
    .write_address(write_address),
    .write_data(write_data)
  );

  register_file u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(soft_reset),
    .test_mode(test_mode),
    .spi_cs_n(spi_cs_n),
    .write_toggle(write_toggle),
    .write_address(write_address),
    .write_data(write_data),
    .register_words(register_words),
    .cfg_nx_m1(cfg_nx_m1),
    .cfg_nz_m1(cfg_nz_m1),
    .cfg_ny_m1(cfg_ny_m1),
    .start_request(start_request),
    .soft_request(soft_request),
    .bist_start_request(bist_start_request),
    .frame_active(frame_active),
    .table_ready(table_ready),
    .frame_start(frame_start),
    .start_refused(start_refused),
    .framing_error(framing_error),
    .discard_pulse(discard_pulse),
    .sample_taken(sample_taken),
    .fifo_busy(fifo_busy),
    .overflow_pulse(overflow_pulse),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_refused(bist_refused),
    .bist_fail(bist_fail)
  );

  // memory test
  bist_controller u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_start_request(bist_start_request),
    .frame_active(frame_active),
    .write_buffer_empty(write_buffer_empty),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_refused(bist_refused),
    .bist_mode(bist_mode),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear)
  );

endmodule
