module register_file (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              soft_reset,
  input  logic              test_mode,
  input  logic              spi_cs_n,
  input  logic              write_toggle,
  input  logic [6:0]        write_address,
  input  logic [15:0]       write_data,
  output logic [16:0][15:0] register_words,
  output logic [9:0]        cfg_nx_m1,
  output logic [6:0]        cfg_nz_m1,
  output logic [15:0]       cfg_ny_m1,
  output logic              start_request,
  output logic              soft_request,
  output logic              bist_start_request,
  input  logic              frame_active,
  input  logic              table_ready,
  input  logic              frame_start,
  input  logic              start_refused,
  input  logic              framing_error,
  input  logic              discard_pulse,
  input  logic              sample_taken,
  input  logic              fifo_busy,
  input  logic              overflow_pulse,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic              bist_refused,
  input  logic [9:0]        bist_fail
);

  localparam logic [15:0] CHIP_ID = 16'hC4A5;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] NX_MINUS1 = 7'h02;
  localparam logic [6:0] NZ_MINUS1 = 7'h03;
  localparam logic [6:0] NY_MINUS1 = 7'h04;

  // write request from the spi clock
  // address and data are held in the spi domain until the next write, so
  // they are stable when the synchronized toggle is seen here.
  logic        toggle_synced;
  logic        toggle_seen;
  logic        write_strobe;
  logic [6:0]  taken_address;
  logic [15:0] taken_data;

  synchronizer u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_toggle),
    .q(toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      write_strobe <= 1'b0;
      taken_address <= '0;
      taken_data <= '0;
    end else begin
      toggle_seen <= toggle_synced;
      write_strobe <= toggle_synced ^ toggle_seen;
      if (toggle_synced ^ toggle_seen) begin
        taken_address <= write_address;
        taken_data <= write_data;
      end
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_nx_m1 <= '0;
      cfg_nz_m1 <= '0;
      cfg_ny_m1 <= '0;
    end else if (write_strobe) begin
      if (taken_address == NX_MINUS1) begin
        cfg_nx_m1 <= taken_data[9:0];
      end
      if (taken_address == NZ_MINUS1) begin
        cfg_nz_m1 <= taken_data[6:0];
      end
      if (taken_address == NY_MINUS1) begin
        cfg_ny_m1 <= taken_data;
      end
    end
  end

  // control pulses
  // the other bits of a CONTROL write act two cycles after its soft reset
  // request, once the soft reset has passed reset_control and cleared the
  // core. START and BIST_START in one write start the frame and refuse BIST.
  logic       control_write;
  logic       clear_status;
  logic [2:0] control_bits;
  logic [2:0] control_delayed;
  logic       bist_conflict;

  assign control_write = write_strobe & (taken_address == CONTROL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_request <= 1'b0;
      control_bits <= '0;
      control_delayed <= '0;
      start_request <= 1'b0;
      bist_start_request <= 1'b0;
      bist_conflict <= 1'b0;
      clear_status <= 1'b0;
    end else begin
      soft_request <= control_write & taken_data[1];
      control_bits <= control_write ? {taken_data[3:2], taken_data[0]} : 3'd0;
      control_delayed <= control_bits;
      start_request <= control_delayed[0];
      bist_start_request <= control_delayed[1] & ~control_delayed[0];
      bist_conflict <= control_delayed[1] & control_delayed[0];
      clear_status <= control_delayed[2];
    end
  end

  // sticky flags
  // a flag that is set in the cycle of a clear stays set, so no event is lost.
  logic clear_flags;
  logic start_refused_flag;
  logic bist_done_flag;
  logic framing_flag;
  logic overflow_flag;
  logic discarded_flag;
  logic bist_refused_flag;

  assign clear_flags = clear_status | soft_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_refused_flag <= 1'b0;
      bist_done_flag <= 1'b0;
      framing_flag <= 1'b0;
      overflow_flag <= 1'b0;
      discarded_flag <= 1'b0;
      bist_refused_flag <= 1'b0;
    end else begin
      start_refused_flag <= start_refused | (start_refused_flag & ~clear_flags);
      bist_done_flag <= bist_done | (bist_done_flag & ~clear_flags);
      framing_flag <= framing_error | (framing_flag & ~clear_flags);
      overflow_flag <= overflow_pulse | (overflow_flag & ~clear_flags);
      discarded_flag <= discard_pulse | (discarded_flag & ~clear_flags);
      bist_refused_flag <= bist_refused | bist_conflict | (bist_refused_flag & ~clear_flags);
    end
  end

  // error counters
  logic [15:0] overflow_count;
  logic [15:0] discard_count;
  logic [15:0] framing_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
      discard_count <= '0;
      framing_count <= '0;
    end else if (clear_flags) begin
      overflow_count <= {15'd0, overflow_pulse};
      discard_count <= {15'd0, discard_pulse};
      framing_count <= {15'd0, framing_error};
    end else begin
      if (overflow_pulse & (overflow_count != 16'hFFFF)) begin
        overflow_count <= overflow_count + 16'd1;
      end
      if (discard_pulse & (discard_count != 16'hFFFF)) begin
        discard_count <= discard_count + 16'd1;
      end
      if (framing_error & (framing_count != 16'hFFFF)) begin
        framing_count <= framing_count + 16'd1;
      end
    end
  end

  // rate counters
  logic [31:0] sample_count;
  logic [31:0] busy_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      busy_count <= '0;
    end else if (frame_start | soft_reset) begin
      sample_count <= {31'd0, sample_taken};
      busy_count <= {31'd0, fifo_busy};
    end else begin
      sample_count <= sample_count + {31'd0, sample_taken};
      busy_count <= busy_count + {31'd0, fifo_busy};
    end
  end

  // read snapshot
  // status is copied only while spi_cs_n is high, so that it stays still
  // during a transfer that reads it.
  logic        cs_idle;
  logic        snapshot_clk;
  logic [9:0]  status;
  logic [9:0]  status_snapshot;
  logic [15:0] overflow_snapshot;
  logic [15:0] discard_snapshot;
  logic [15:0] framing_snapshot;
  logic [9:0]  fail_snapshot;
  logic [31:0] sample_snapshot;
  logic [31:0] busy_snapshot;

  synchronizer u_select_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_cs_n),
    .q(cs_idle)
  );

  clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(cs_idle),
    .test_enable(test_mode),
    .gated_clk(snapshot_clk)
  );

  assign status = {
    bist_refused_flag,
    discarded_flag,
    overflow_flag,
    framing_flag,
    |bist_fail,
    bist_done_flag,
    bist_busy,
    start_refused_flag,
    table_ready,
    frame_active
  };

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_snapshot <= '0;
      overflow_snapshot <= '0;
      discard_snapshot <= '0;
      framing_snapshot <= '0;
      fail_snapshot <= '0;
      sample_snapshot <= '0;
      busy_snapshot <= '0;
    end else begin
      status_snapshot <= status;
      overflow_snapshot <= overflow_count;
      discard_snapshot <= discard_count;
      framing_snapshot <= framing_count;
      fail_snapshot <= bist_fail;
      sample_snapshot <= sample_count;
      busy_snapshot <= busy_count;
    end
  end

  // register words
  assign register_words[0] = CHIP_ID;
  assign register_words[1] = '0;
  assign register_words[2] = {6'd0, cfg_nx_m1};
  assign register_words[3] = {9'd0, cfg_nz_m1};
  assign register_words[4] = cfg_ny_m1;
  assign register_words[5] = '0;
  assign register_words[6] = '0;
  assign register_words[7] = '0;
  assign register_words[8] = {6'd0, status_snapshot};
  assign register_words[9] = overflow_snapshot;
  assign register_words[10] = discard_snapshot;
  assign register_words[11] = framing_snapshot;
  assign register_words[12] = {6'd0, fail_snapshot};
  assign register_words[13] = sample_snapshot[15:0];
  assign register_words[14] = sample_snapshot[31:16];
  assign register_words[15] = busy_snapshot[15:0];
  assign register_words[16] = busy_snapshot[31:16];

endmodule
