module range_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        stall,
  input  logic        frame_start,

  input  logic        s10_valid,
  input  logic        s10_end,
  input  logic [11:0] s10_cumulative,
  input  logic [11:0] s10_frequency,
  input  logic [4:0]  s10_raw_length,
  input  logic [15:0] s10_raw_value,

  output logic        s12_valid,
  output logic        s12_flush,
  output logic [40:0] s12_low,
  output logic [3:0]  s12_shift,
  output logic [4:0]  s12_raw_length
);

  // stage 10: raw value times frequency beside the shifted cumulative count
  logic [27:0] raw_product;
  logic [27:0] scaled_interval;

  assign raw_product = s10_raw_value * s10_frequency;
  assign scaled_interval = ({16'd0, s10_cumulative} << s10_raw_length) + raw_product;

  // The frequency is normalized here, so that the range product in stage 11 has
  // its leading one in bit 23 or 22 and the renormalizing shift becomes a 2:1 mux.
  logic [3:0]  frequency_shift;
  logic [11:0] frequency_normalized;

  always_comb begin
    frequency_shift = 4'd11;
    for (int i = 0; i < 12; i++) begin
      if (s10_frequency[i]) begin
        frequency_shift = 4'(11 - i);
      end
    end
  end

  assign frequency_normalized = s10_frequency << frequency_shift;

  logic        s11_valid;
  logic        s11_end;
  logic [27:0] s11_interval;
  logic [11:0] s11_frequency;
  logic [3:0]  s11_frequency_shift;
  logic [4:0]  s11_raw_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s11_valid <= 1'b0;
      s11_end <= 1'b0;
      s11_interval <= 28'd0;
      s11_frequency <= 12'd0;
      s11_frequency_shift <= 4'd0;
      s11_raw_length <= 5'd0;
    end else if (soft_reset) begin
      s11_valid <= 1'b0;
      s11_end <= 1'b0;
    end else if (!stall) begin
      s11_valid <= s10_valid;
      s11_end <= s10_end;
      s11_interval <= scaled_interval;
      s11_frequency <= frequency_normalized;
      s11_frequency_shift <= frequency_shift;
      s11_raw_length <= s10_raw_length;
    end
  end

  // coder state
  // only the top 12 bits of the range are kept, because no step reads the rest
  // low is kept as the unshifted sum and its pending shift, so that its
  // renormalizing shift runs beside the multiplier instead of after it
  logic [11:0] range_top;
  logic [23:0] low_sum;
  logic [3:0]  low_shift;
  logic        flush_pending;

  // range update
  logic [12:0] new_range;
  logic [10:0] unused_range_bits;
  logic [11:0] normalized_range;
  logic [3:0]  leading_zeros;

  assign {new_range, unused_range_bits} = range_top * s11_frequency;
  assign normalized_range = new_range[12] ? new_range[12:1] : new_range[11:0];
  assign leading_zeros = s11_frequency_shift + {3'd0, !new_range[12]};

  // low update
  logic [23:0] low_kept;
  logic [4:0]  low_total_shift;
  logic [39:0] low_aligned;
  logic [40:0] wide_low;

  assign low_kept = low_sum & (24'hFFFFFF >> low_shift);
  assign low_total_shift = {1'b0, low_shift} + (s11_valid ? s11_raw_length : 5'd0);
  assign low_aligned = {16'd0, low_kept} << low_total_shift;
  assign wide_low = {1'b0, low_aligned} + range_top * s11_interval;

  logic advance;
  logic flush;

  // the flush takes the slot after the end symbol, which stays empty until the next frame
  assign advance = s11_valid && !stall;
  assign flush = flush_pending && !stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_top <= 12'hFFF;
      low_sum <= 24'd0;
      low_shift <= 4'd0;
      flush_pending <= 1'b0;
    end else if (frame_start || soft_reset) begin
      range_top <= 12'hFFF;
      low_sum <= 24'd0;
      low_shift <= 4'd0;
      flush_pending <= 1'b0;
    end else if (advance) begin
      range_top <= normalized_range;
      low_sum <= wide_low[23:0];
      low_shift <= leading_zeros;
      flush_pending <= s11_end;
    end else if (flush) begin
      flush_pending <= 1'b0;
    end
  end

  // stage 12 registers
  // the flush entry carries the renormalized low in its low 24 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s12_valid <= 1'b0;
      s12_flush <= 1'b0;
      s12_low <= 41'd0;
      s12_shift <= 4'd0;
      s12_raw_length <= 5'd0;
    end else if (soft_reset) begin
      s12_valid <= 1'b0;
      s12_flush <= 1'b0;
    end else if (!stall) begin
      s12_valid <= s11_valid;
      s12_flush <= flush_pending;
      s12_low <= flush_pending ? {17'd0, low_aligned[23:0]} : wide_low;
      s12_shift <= leading_zeros;
      s12_raw_length <= s11_raw_length;
    end
  end

endmodule
