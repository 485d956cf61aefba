module frame_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        stall,

  input  logic        fifo_valid,
  input  logic [15:0] fifo_data,
  input  logic        fifo_first,
  output logic        fifo_pop,

  input  logic [9:0]  cfg_nx_m1,
  input  logic [6:0]  cfg_nz_m1,
  input  logic [15:0] cfg_ny_m1,
  input  logic        start_request,
  input  logic        write_buffer_empty,
  input  logic        bist_busy,
  input  logic        frame_done,

  output logic        frame_active,
  output logic        table_ready,
  output logic        start_refused,
  output logic        framing_error,
  output logic        discard_pulse,
  output logic        sample_taken,
  output logic        fifo_busy,
  output logic        frame_start,

  output logic        clear_active,
  output logic [10:0] clear_address,

  output logic        s1_valid,
  output logic [15:0] s1_sample,
  output logic [9:0]  s1_column,
  output logic [6:0]  s1_band,
  output logic        s1_first_column,
  output logic        s1_end
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    SYNC,
    RUN,
    FINISH,
    DRAIN
  } state_t;

  state_t      state;
  logic [9:0]  nx_m1;
  logic [6:0]  nz_m1;
  logic [15:0] ny_m1;
  logic [9:0]  column;
  logic [6:0]  band;
  logic [15:0] line;

  // start and status
  logic accept;
  assign accept = start_request && !soft_reset && state == IDLE && write_buffer_empty && !bist_busy;
  assign start_refused = start_request && !accept;

  assign fifo_pop = fifo_valid && !stall;
  assign sample_taken = fifo_pop;
  assign fifo_busy = fifo_valid;

  assign frame_active = state != IDLE;
  assign table_ready = state == SYNC || state == RUN || state == FINISH || state == DRAIN;
  assign clear_active = state == CLEAR;

  // sample acceptance and framing
  logic last_column;
  logic last_band;
  logic last_line;
  logic last_sample;
  logic expect_first;
  logic take;
  logic inject_end;

  assign last_column = column == nx_m1;
  assign last_band = band == nz_m1;
  assign last_line = line == ny_m1;
  assign last_sample = last_column && last_band && last_line;
  assign expect_first = column == 10'd0 && band == 7'd0;

  assign take = fifo_pop && (state == RUN || (state == SYNC && fifo_first));
  assign inject_end = state == FINISH && !stall;
  assign discard_pulse = fifo_pop && !take;
  assign framing_error = take && state == RUN && fifo_first != expect_first;

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      clear_address <= 11'd0;
      frame_start <= 1'b0;
    end else if (soft_reset) begin
      state <= IDLE;
      clear_address <= 11'd0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= accept;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= CLEAR;
            clear_address <= 11'd0;
          end
        end
        CLEAR: begin
          clear_address <= clear_address + 11'd1;
          if (clear_address == 11'd2047) begin
            state <= SYNC;
          end
        end
        SYNC: begin
          if (take) begin
            state <= last_sample ? FINISH : RUN;
          end
        end
        RUN: begin
          if (take && last_sample) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (!stall) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (frame_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
          clear_address <= 11'd0;
        end
      endcase
    end
  end

  // shadow configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nx_m1 <= 10'd0;
      nz_m1 <= 7'd0;
      ny_m1 <= 16'd0;
    end else if (accept) begin
      nx_m1 <= cfg_nx_m1;
      nz_m1 <= cfg_nz_m1;
      ny_m1 <= cfg_ny_m1;
    end
  end

  // position counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 10'd0;
      band <= 7'd0;
      line <= 16'd0;
    end else if (soft_reset || accept) begin
      column <= 10'd0;
      band <= 7'd0;
      line <= 16'd0;
    end else if (take) begin
      if (!last_column) begin
        column <= column + 10'd1;
      end else begin
        column <= 10'd0;
        if (!last_band) begin
          band <= band + 7'd1;
        end else begin
          band <= 7'd0;
          line <= line + 16'd1;
        end
      end
    end
  end

  // stage 1 registers
  // the end symbol is placed after the last column, so that it takes the context of the last class
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sample <= 16'd0;
      s1_column <= 10'd0;
      s1_band <= 7'd0;
      s1_first_column <= 1'b0;
      s1_end <= 1'b0;
    end else if (soft_reset) begin
      s1_valid <= 1'b0;
      s1_end <= 1'b0;
    end else if (!stall) begin
      s1_valid <= take || inject_end;
      s1_sample <= inject_end ? 16'd0 : fifo_data;
      s1_column <= column;
      s1_band <= inject_end ? 7'd0 : band;
      s1_first_column <= !inject_end && column == 10'd0;
      s1_end <= inject_end;
    end
  end

endmodule
