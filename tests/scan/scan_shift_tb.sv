`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 3;
  localparam real PERIOD = 50.0;
  localparam int EXTRA_BITS = 512;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [2:0]  scan_in = '0;
  logic [2:0]  scan_out;
  logic        out_clk;
  logic        out_valid;
  logic [23:0] out_data;
  logic        spi_miso;

  cuanza_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_clk(1'b0),
    .in_valid(1'b0),
    .in_first(1'b0),
    .in_data(16'h0000),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(1'b0),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int measured [CHAINS];
  int errors [CHAINS];
  bit stream [CHAINS][$];
  int cycles;
  int seed;
  bit failed;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        $display("SCAN FAIL: no +length%0d", i);
        $fatal(1);
      end
      measured[i] = -1;
      errors[i] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      cycles = length[i] > cycles ? length[i] : cycles;
    end
    cycles += EXTRA_BITS;

    // reset in test mode clears every flop
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // shift: a one marks the start of each stream, random bits follow
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        bit expected;
        expected = t >= length[i] ? stream[i][t - length[i]] : 1'b0;
        if (scan_out[i] === 1'b1 && measured[i] < 0) begin
          measured[i] = t;
        end
        if (scan_out[i] !== expected) begin
          if (errors[i] < 5) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", i, t, scan_out[i], expected);
          end
          errors[i]++;
        end
        stream[i].push_back(t == 0 ? 1'b1 : 1'($urandom));
        scan_in[i] = stream[i][t];
      end
    end

    failed = 1'b0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops expected, first bit out after %0d shifts, %0d bits compared, %0d errors",
               i, length[i], measured[i], cycles, errors[i]);
      if (errors[i] != 0 || measured[i] != length[i]) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
