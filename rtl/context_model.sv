module context_model #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        soft_reset,
  input  logic        stall,
  input  logic        frame_start,

  input  logic        s9_valid,
  input  logic        s9_end,
  input  logic [4:0]  s9_class,
  input  logic [4:0]  s9_raw_length,
  input  logic [15:0] s9_raw_value,
  input  logic [2:0]  s9_context,

  output logic        s10_valid,
  output logic        s10_end,
  output logic [11:0] s10_cumulative,
  output logic [11:0] s10_frequency,
  output logic [4:0]  s10_raw_length,
  output logic [15:0] s10_raw_value
);

  localparam int CLASSES = 18;
  localparam logic [11:0] COUNT_TOP = 12'd4078;
  localparam logic [11:0] COUNT_STEP = 12'd226;

  // stored counts c[1] to c[17] of every context
  logic [CLASSES-1:1][11:0] counts [8];
  logic [CLASSES-1:1][11:0] selected;
  logic [CLASSES-1:1][11:0] updated;
  logic [CLASSES-1:1][11:0] next_counts;
  logic [CLASSES-1:1][11:0] initial_counts;

  assign selected = counts[s9_context];

  // count update of the selected context
  always_comb begin
    for (int j = 1; j < CLASSES; j++) begin
      initial_counts[j] = 12'(j) * COUNT_STEP;
      if (5'(j) <= s9_class) begin
        updated[j] = selected[j] - (selected[j] >> 4);
      end else begin
        updated[j] = selected[j] + ((COUNT_TOP - selected[j]) >> 4);
      end
    end
  end

  assign next_counts = frame_start ? initial_counts : updated;

  // one gated clock a context, enabled for its update or the frame reset
  logic update;

  assign update = s9_valid && !stall;

  for (genvar i = 0; i < NUM_CONTEXTS; i++) begin : g_context
    logic enable;
    logic gated_clk;

    assign enable = frame_start || (update && s9_context == 3'(i));

    clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    logic [CLASSES-1:1][11:0] stored;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= initial_counts;
      end else begin
        stored <= next_counts;
      end
    end

    assign counts[i] = stored;
  end

  // unused context numbers read zeros, so the context mux has eight defined inputs
  for (genvar i = NUM_CONTEXTS; i < 8; i++) begin : g_unused
    assign counts[i] = '0;
  end

  // cumulative counts C[k] and C[k+1]
  logic [31:0][11:0]      extended;
  logic [11:0]            count_low;
  logic [11:0]            count_high;
  logic [11:0]            cumulative;
  logic [11:0]            frequency;

  assign extended = {156'd0, COUNT_TOP, selected, 12'd0};
  assign count_low = extended[s9_class];
  assign count_high = extended[s9_class + 5'd1];
  assign cumulative = count_low + 12'(s9_class);
  assign frequency = count_high - count_low + 12'd1;

  // stage 10 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s10_valid <= 1'b0;
      s10_end <= 1'b0;
      s10_cumulative <= 12'd0;
      s10_frequency <= 12'd0;
      s10_raw_length <= 5'd0;
      s10_raw_value <= 16'd0;
    end else if (soft_reset) begin
      s10_valid <= 1'b0;
      s10_end <= 1'b0;
    end else if (!stall) begin
      s10_valid <= s9_valid;
      s10_end <= s9_end;
      s10_cumulative <= cumulative;
      s10_frequency <= frequency;
      s10_raw_length <= s9_raw_length;
      s10_raw_value <= s9_raw_value;
    end
  end

endmodule
