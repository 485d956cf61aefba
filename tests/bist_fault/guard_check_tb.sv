`timescale 1ns/1ps

module guard_check_tb;

  logic clk = 1'b0;
  logic men = 1'b0;
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  wire [15:0] dout;

  RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(10'd5),
    .A_DIN(16'h0),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(16'hFFFF),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b1),
    .A_BIST_ADDR(10'd5),
    .A_BIST_DIN(16'h0),
    .A_BIST_BM(16'hFFFF)
  );

  always #5.0 clk = ~clk;

  initial begin
    repeat (3) @(posedge clk);
    #1.0;
    men = 1'b1;
    @(posedge clk);
    #1.0;
    men = 1'b0;
    bist_en = 1'b1;
    bist_men = 1'b1;
    repeat (3) @(posedge clk);
    #1.0;
    $display("BENCH PASS");
    $finish;
  end

endmodule
