module selector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        stall,

  input  logic        s4_valid,
  input  logic [15:0] s4_sample,
  input  logic [15:0] s4_p,
  input  logic [17:0] s4_current_sum,
  input  logic [17:0] s4_previous_sum,
  input  logic        s4_first_column,
  input  logic        s4_end,

  input  logic [15:0] candidate_v0,
  input  logic [15:0] candidate_v1,
  output logic [15:0] s5_sample,

  output logic        s8_valid,
  output logic [15:0] s8_sample,
  output logic [15:0] s8_pred,
  output logic        s8_first_column,
  output logic        s8_end
);

  // stage 4: p * S_cur
  logic        s5_valid;
  logic [15:0] s5_p;
  logic [33:0] s5_scaled_p;
  logic [17:0] s5_previous_sum;
  logic        s5_first_column;
  logic        s5_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_sample <= 16'd0;
      s5_p <= 16'd0;
      s5_scaled_p <= 34'd0;
      s5_previous_sum <= 18'd0;
      s5_first_column <= 1'b0;
      s5_end <= 1'b0;
    end else if (soft_reset) begin
      s5_valid <= 1'b0;
      s5_end <= 1'b0;
    end else if (!stall) begin
      s5_valid <= s4_valid;
      s5_sample <= s4_sample;
      s5_p <= s4_p;
      s5_scaled_p <= 34'(s4_p) * 34'(s4_current_sum);
      s5_previous_sum <= s4_previous_sum;
      s5_first_column <= s4_first_column;
      s5_end <= s4_end;
    end
  end

  // stage 5: v * S_prev - p * S_cur
  // an empty entry gives two equal distances, so the choice falls on v0, which
  // then carries p
  logic        s6_valid;
  logic [15:0] s6_sample;
  logic [15:0] s6_v0;
  logic [15:0] s6_v1;
  logic [34:0] s6_difference0;
  logic [34:0] s6_difference1;
  logic        s6_first_column;
  logic        s6_end;
  logic        empty;

  assign empty = candidate_v0 == 16'd0 && candidate_v1 == 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_sample <= 16'd0;
      s6_v0 <= 16'd0;
      s6_v1 <= 16'd0;
      s6_difference0 <= 35'd0;
      s6_difference1 <= 35'd0;
      s6_first_column <= 1'b0;
      s6_end <= 1'b0;
    end else if (soft_reset) begin
      s6_valid <= 1'b0;
      s6_end <= 1'b0;
    end else if (!stall) begin
      s6_valid <= s5_valid;
      s6_sample <= s5_sample;
      s6_v0 <= empty ? s5_p : candidate_v0;
      s6_v1 <= candidate_v1;
      s6_difference0 <= 35'(candidate_v0) * 35'(s5_previous_sum) - 35'(s5_scaled_p);
      s6_difference1 <= 35'(candidate_v1) * 35'(s5_previous_sum) - 35'(s5_scaled_p);
      s6_first_column <= s5_first_column;
      s6_end <= s5_end;
    end
  end

  // stage 6: distances
  logic [33:0] distance0;
  logic [33:0] distance1;

  assign distance0 = s6_difference0[34] ? 34'(-s6_difference0) : s6_difference0[33:0];
  assign distance1 = s6_difference1[34] ? 34'(-s6_difference1) : s6_difference1[33:0];

  logic        s7_valid;
  logic [15:0] s7_sample;
  logic [15:0] s7_v0;
  logic [15:0] s7_v1;
  logic [33:0] s7_distance0;
  logic [33:0] s7_distance1;
  logic        s7_first_column;
  logic        s7_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_sample <= 16'd0;
      s7_v0 <= 16'd0;
      s7_v1 <= 16'd0;
      s7_distance0 <= 34'd0;
      s7_distance1 <= 34'd0;
      s7_first_column <= 1'b0;
      s7_end <= 1'b0;
    end else if (soft_reset) begin
      s7_valid <= 1'b0;
      s7_end <= 1'b0;
    end else if (!stall) begin
      s7_valid <= s6_valid;
      s7_sample <= s6_sample;
      s7_v0 <= s6_v0;
      s7_v1 <= s6_v1;
      s7_distance0 <= distance0;
      s7_distance1 <= distance1;
      s7_first_column <= s6_first_column;
      s7_end <= s6_end;
    end
  end

  // stage 7: choice
  logic [15:0] pred;

  assign pred = s7_distance1 < s7_distance0 ? s7_v1 : s7_v0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
      s8_sample <= 16'd0;
      s8_pred <= 16'd0;
      s8_first_column <= 1'b0;
      s8_end <= 1'b0;
    end else if (soft_reset) begin
      s8_valid <= 1'b0;
      s8_end <= 1'b0;
    end else if (!stall) begin
      s8_valid <= s7_valid;
      s8_sample <= s7_sample;
      s8_pred <= pred;
      s8_first_column <= s7_first_column;
      s8_end <= s7_end;
    end
  end

endmodule
