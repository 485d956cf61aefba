`timescale 1ns/1ps

module port_monitor (
  input logic out_clk,
  input logic out_valid,
  input logic [23:0] out_data,
  input logic out_ready,
  input logic spi_sclk,
  input logic spi_cs_n,
  input logic spi_miso,
  input logic [2:0] scan_out
);

  real period_ns = 11.764;
  real output_delay_max_ns = 4.7;
  real miso_delay_max_ns = 55.0;
  bit enabled = 1'b0;
  bit hold_check = 1'b1;
  int errors = 0;

  realtime out_clk_rise = 0;
  realtime sclk_rise = 0;
  realtime cs_fall = 0;
  logic held_valid = 1'b0;
  logic [23:0] held_data = 24'h0;
  logic sampled_valid = 1'b0;
  logic sampled_ready = 1'b0;
  logic [23:0] sampled_data = 24'h0;

  task automatic report(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR %0t ns: %s", $realtime, text);
  endtask

  // forwarded clock period
  always @(posedge out_clk) begin
    if (enabled && out_clk_rise > 0 && ($realtime - out_clk_rise < period_ns * 0.99 || $realtime - out_clk_rise > period_ns * 1.01))
      report($sformatf("out_clk period %0.3f ns", $realtime - out_clk_rise));
    out_clk_rise = $realtime;
  end

  // output delay against out_clk
  always @(out_valid or out_data) begin
    if (enabled && $realtime - out_clk_rise > output_delay_max_ns)
      report($sformatf("out_valid or out_data changed %0.3f ns after out_clk rose", $realtime - out_clk_rise));
  end

  // valid and ready: a word that was offered and not taken stays offered unchanged
  always @(negedge out_clk) begin
    sampled_valid = out_valid;
    sampled_ready = out_ready;
    sampled_data = out_data;
    if (enabled) begin
      if ($isunknown(out_valid) || (out_valid === 1'b1 && $isunknown(out_data)))
        report($sformatf("out_valid %b out_data %h unknown", out_valid, out_data));
      if (hold_check && held_valid && (out_valid !== 1'b1 || out_data !== held_data))
        report($sformatf("word %h withdrawn or changed to %b/%h before it was taken", held_data, out_valid, out_data));
      if (scan_out !== 3'b000)
        report($sformatf("scan_out %b outside test mode", scan_out));
    end
  end

  always @(posedge out_clk) begin
    held_valid = sampled_valid === 1'b1 && sampled_ready !== 1'b1;
    held_data = sampled_data;
  end

  // MISO changes only just after a rising SCLK edge, and is low outside the data bits
  int sclk_edges = 0;
  realtime cs_rise = 0;

  always @(posedge spi_sclk) begin
    if (enabled && spi_cs_n === 1'b0 && sclk_edges < 8 && spi_miso !== 1'b0)
      report($sformatf("spi_miso is %b before rising edge %0d", spi_miso, sclk_edges + 1));
    sclk_rise = $realtime;
    sclk_edges++;
  end

  always @(negedge spi_cs_n) begin
    cs_fall = $realtime;
    sclk_edges = 0;
  end

  always @(posedge spi_cs_n)
    cs_rise = $realtime;

  always @(spi_miso) begin
    if (enabled && spi_cs_n === 1'b0 && $realtime - sclk_rise > miso_delay_max_ns)
      report($sformatf("spi_miso changed %0.1f ns after the last SCLK edge", $realtime - sclk_rise));
  end

  always @(negedge out_clk) begin
    if (enabled && spi_cs_n === 1'b1 && $realtime - cs_rise > miso_delay_max_ns && spi_miso !== 1'b0)
      report($sformatf("spi_miso is %b with spi_cs_n high", spi_miso));
  end

endmodule
