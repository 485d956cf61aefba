`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 11.764;
  localparam real IN_CLK_PERIOD = 25.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int CHECK_CYCLES = 200;

  logic        clk = 1'b0;
  logic        in_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'bx;
  logic        in_first = 1'bx;
  logic [15:0] in_data = 'x;
  logic        out_ready = 1'bx;
  logic        spi_cs_n = 1'bx;
  logic        spi_mosi = 1'bx;
  logic        test_mode = 1'bx;
  logic        scan_en = 1'bx;
  logic [2:0]  scan_in = 'x;
  logic        out_clk;
  logic        out_valid;
  logic [23:0] out_data;
  logic        spi_miso;
  logic [2:0]  scan_out;

  cuanza_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_clk(in_clk),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(IN_CLK_PERIOD / 2) in_clk = ~in_clk;

  logic [5:0] control;
  bit         checking = 1'b0;
  int         unknown = 0;

  assign control = {out_valid, spi_miso, out_clk, scan_out};

  // any unknown control output after reset
  always @(control or checking) begin
    if (checking && $isunknown(control)) begin
      if (unknown < 10) begin
        $display("%t: out_valid %b spi_miso %b out_clk %b scan_out %b", $realtime, out_valid, spi_miso, out_clk,
                 scan_out);
      end
      unknown++;
    end
  end

  initial begin
    // power-up with every other input unknown
    repeat (20) @(negedge clk);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;

    // The test pins are strapped low in functional operation. An unknown
    // test_mode puts an unknown clock on the in_clk and spi_sclk domains
    // through the clock muxes, and an unknown scan_en an unknown next state
    // on every stitched flop.
    test_mode = 1'b0;
    scan_en = 1'b0;

    #0.001;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);
    checking = 1'b0;

    $display("%0d unknown control outputs in %0d cycles after reset", unknown, CHECK_CYCLES);
    if (unknown != 0) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
