module sram_2048x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [10:0] addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,
  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [10:0] bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic bist_enable;
  logic enable_changed;
  logic guard;
  logic compare_pending;
  logic compare_expect;
  logic mismatch;

  // mode change guard
  // A_BIST_EN follows bist_mode one cycle later. both enables are forced low
  // while the two differ and in the cycle after A_BIST_EN has moved, so no
  // access is sampled at the edge that changes it or at the one after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      enable_changed <= 1'b0;
    end else begin
      bist_enable <= bist_mode;
      enable_changed <= bist_mode != bist_enable;
    end
  end

  assign guard = (bist_mode != bist_enable) | enable_changed;

  // macro
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men & ~guard),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_men & ~guard),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({64{bist_wdata}}),
    .A_BIST_BM({64{1'b1}})
  );

  // read compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_expect <= 1'b0;
    end else begin
      compare_pending <= bist_enable & bist_men & bist_ren & ~guard;
      compare_expect <= bist_expect;
    end
  end

  assign mismatch = compare_pending & (dout != {64{compare_expect}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
