module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        head_valid,
  input  logic [23:0] head_data,
  output logic        taken,

  input  logic        out_ready,
  output logic        out_valid,
  output logic [23:0] out_data
);

  // both mux inputs come from registers, so out_ready only selects between them
  logic        move_valid;
  logic        move_taken;
  logic        hold_valid;
  logic [23:0] hold_data;
  logic        hold_taken;

  assign move_valid = head_valid && !soft_reset;
  assign move_taken = (taken ^ out_valid) && !soft_reset;
  assign hold_valid = (out_valid || head_valid) && !soft_reset;
  assign hold_data = out_valid ? out_data : head_data;
  assign hold_taken = taken && !soft_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 24'd0;
      taken <= 1'b0;
    end else begin
      out_valid <= out_ready ? move_valid : hold_valid;
      out_data <= out_ready ? head_data : hold_data;
      taken <= out_ready ? move_taken : hold_taken;
    end
  end

endmodule
