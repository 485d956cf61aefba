module residual #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        stall,

  input  logic        s8_valid,
  input  logic [15:0] s8_sample,
  input  logic [15:0] s8_pred,
  input  logic        s8_first_column,
  input  logic        s8_end,

  output logic        s9_valid,
  output logic        s9_end,
  output logic [4:0]  s9_class,
  output logic [4:0]  s9_raw_length,
  output logic [15:0] s9_raw_value,
  output logic [2:0]  s9_context
);

  localparam logic [4:0] END_CLASS = 5'd17;

  // residual and magnitude
  logic [15:0] difference;
  logic        negative;
  logic [15:0] magnitude;

  assign difference = s8_sample - s8_pred;
  assign negative = difference[15];
  assign magnitude = negative ? 16'd0 - difference : difference;

  // class is the bit length of the magnitude
  logic [4:0] magnitude_class;

  always_comb begin
    magnitude_class = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (magnitude[i]) begin
        magnitude_class = 5'(i + 1);
      end
    end
  end

  // raw bits: sign, then the magnitude below its leading one
  logic [15:0] below_leading;
  logic [15:0] sign_bit;
  logic [15:0] raw_value;

  assign below_leading = 16'hFFFF >> (5'd17 - magnitude_class);
  assign sign_bit = magnitude_class == 5'd0 ? 16'd0 : {15'd0, negative} << (magnitude_class - 5'd1);
  assign raw_value = sign_bit | (magnitude & below_leading);

  // context from the previous class of the band line
  logic [3:0] context_index;
  logic [2:0] context_value;

  assign context_value = context_index >= 4'(NUM_CONTEXTS - 1) ? 3'(NUM_CONTEXTS - 1) : context_index[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_index <= 4'd0;
    end else if (s8_valid && !s8_end && !stall) begin
      context_index <= magnitude_class[4:1];
    end
  end

  // stage 9 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s9_valid <= 1'b0;
      s9_end <= 1'b0;
      s9_class <= 5'd0;
      s9_raw_length <= 5'd0;
      s9_raw_value <= 16'd0;
      s9_context <= 3'd0;
    end else if (soft_reset) begin
      s9_valid <= 1'b0;
      s9_end <= 1'b0;
    end else if (!stall) begin
      s9_valid <= s8_valid;
      s9_end <= s8_valid && s8_end;
      s9_class <= s8_end ? END_CLASS : magnitude_class;
      s9_raw_length <= s8_end ? 5'd0 : magnitude_class;
      s9_raw_value <= s8_end ? 16'd0 : raw_value;
      // the end symbol takes the context of a sample after the last one, so it ignores the column flag
      s9_context <= s8_first_column && !s8_end ? 3'd0 : context_value;
    end
  end

endmodule
