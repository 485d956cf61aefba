module predictor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        stall,

  input  logic        s1_valid,
  input  logic [15:0] s1_sample,
  input  logic [6:0]  s1_band,
  input  logic        s1_first_column,
  input  logic        s1_end,
  input  logic [15:0] previous_band,

  output logic        s3_table,
  output logic [6:0]  s3_band,
  output logic [7:0]  s3_key,

  output logic        s4_valid,
  output logic [15:0] s4_sample,
  output logic [15:0] s4_p,
  output logic [17:0] s4_current_sum,
  output logic [17:0] s4_previous_sum,
  output logic        s4_first_column,
  output logic        s4_end
);

  // stage 2
  logic        s2_valid;
  logic [15:0] s2_sample;
  logic [6:0]  s2_band;
  logic        s2_first_column;
  logic        s2_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_sample <= 16'd0;
      s2_band <= 7'd0;
      s2_first_column <= 1'b0;
      s2_end <= 1'b0;
    end else if (soft_reset) begin
      s2_valid <= 1'b0;
      s2_end <= 1'b0;
    end else if (!stall) begin
      s2_valid <= s1_valid;
      s2_sample <= s1_sample;
      s2_band <= s1_band;
      s2_first_column <= s1_first_column;
      s2_end <= s1_end;
    end
  end

  // stage 3: p and key from the line buffer
  logic        s3_valid;
  logic [15:0] s3_sample;
  logic [15:0] s3_p;
  logic        s3_band_zero;
  logic        s3_first_column;
  logic        s3_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_table <= 1'b0;
      s3_sample <= 16'd0;
      s3_p <= 16'd0;
      s3_key <= 8'd0;
      s3_band <= 7'd0;
      s3_band_zero <= 1'b0;
      s3_first_column <= 1'b0;
      s3_end <= 1'b0;
    end else if (soft_reset) begin
      s3_valid <= 1'b0;
      s3_table <= 1'b0;
      s3_end <= 1'b0;
    end else if (!stall) begin
      s3_valid <= s2_valid;
      s3_table <= s2_valid && !s2_end && s2_band != 7'd0;
      s3_sample <= s2_sample;
      s3_p <= previous_band;
      s3_key <= previous_band[15:8] ^ previous_band[7:0];
      s3_band <= s2_band;
      s3_band_zero <= s2_band == 7'd0;
      s3_first_column <= s2_first_column;
      s3_end <= s2_end;
    end
  end

  // window history of the current band line, newest first
  logic [3:0][15:0] history_sample;
  logic [3:0][15:0] history_p;
  logic             shift;

  assign shift = !stall && s3_valid && !s3_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_sample <= '0;
      history_p <= '0;
    end else if (shift) begin
      if (s3_first_column) begin
        history_sample <= {48'd0, s3_sample};
        history_p <= {48'd0, s3_p};
      end else begin
        history_sample <= {history_sample[2:0], s3_sample};
        history_p <= {history_p[2:0], s3_p};
      end
    end
  end

  // window sums, zero in column 0
  // band 0 never reads the line buffer, so its sums are zero too, to avoid
  // carrying unread macro data into the distances
  logic        no_window;
  logic [17:0] current_sum;
  logic [17:0] previous_sum;
  logic [15:0] p_select;

  assign no_window = s3_first_column || s3_band_zero;
  assign current_sum = no_window ? 18'd0
                     : 18'(history_sample[0]) + 18'(history_sample[1])
                     + 18'(history_sample[2]) + 18'(history_sample[3]);
  assign previous_sum = no_window ? 18'd0
                      : 18'(history_p[0]) + 18'(history_p[1])
                      + 18'(history_p[2]) + 18'(history_p[3]);

  // band 0 takes its left neighbour as p and always finds an empty entry
  always_comb begin
    if (s3_end || (s3_band_zero && s3_first_column)) begin
      p_select = 16'd0;
    end else if (s3_band_zero) begin
      p_select = history_sample[0];
    end else begin
      p_select = s3_p;
    end
  end

  // stage 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_sample <= 16'd0;
      s4_p <= 16'd0;
      s4_current_sum <= 18'd0;
      s4_previous_sum <= 18'd0;
      s4_first_column <= 1'b0;
      s4_end <= 1'b0;
    end else if (soft_reset) begin
      s4_valid <= 1'b0;
      s4_end <= 1'b0;
    end else if (!stall) begin
      s4_valid <= s3_valid;
      s4_sample <= s3_sample;
      s4_p <= p_select;
      s4_current_sum <= current_sum;
      s4_previous_sum <= previous_sum;
      s4_first_column <= s3_first_column;
      s4_end <= s3_end;
    end
  end

endmodule
