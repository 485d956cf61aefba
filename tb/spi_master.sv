`timescale 1ns/1ps

module spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  real period_ns = 100.0;
  real lead_ns = 55.0;
  real hold_ns = 50.0;
  real gap_ns = 100.0;
  real mosi_delay_max_ns = 45.0;
  int edges = 24;
  int transfers = 0;
  realtime cs_rise = 0;
  realtime cs_fall = 0;
  realtime last_edge = 0;

  // one server process keeps the bit loop in one place
  logic [23:0] request = 24'h0;
  logic [15:0] reply;
  bit pending = 1'b0;
  event done;

  function real launch_delay();
    return 1.0 + ($urandom % 1000) * (mosi_delay_max_ns - 1.0) / 1000.0;
  endfunction

  // MSB first; MOSI changes after each rising edge and MISO is sampled 1 ns before it
  initial begin
    real delay;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;

    // chip select rises once at power-up: the shift register's reset is a
    // level, but a simulator from a random start acts only on its edge
    spi_cs_n = 1'b0;
    #2.0;
    spi_cs_n = 1'b1;

    forever begin
      wait (pending);
      if ($realtime < cs_rise + gap_ns)
        #(cs_rise + gap_ns - $realtime);
      reply = 'x;
      spi_cs_n = 1'b0;
      cs_fall = $realtime;
      spi_mosi = request[23];
      #(lead_ns - 1.0);
      for (int k = 0; k < edges; k++) begin
        if (k >= 8 && k < 24)
          reply[23 - k] = spi_miso;
        #1.0;
        spi_sclk = 1'b1;
        last_edge = $realtime;
        if (k == edges - 1)
          break;
        delay = launch_delay();
        #(delay);
        spi_mosi = k < 23 ? request[22 - k] : 1'($urandom);
        #(period_ns / 2.0 - delay);
        spi_sclk = 1'b0;
        #(period_ns / 2.0 - 1.0);
      end
      if (hold_ns < period_ns / 2.0) begin
        #(hold_ns);
        spi_cs_n = 1'b1;
        #(period_ns / 2.0 - hold_ns);
        spi_sclk = 1'b0;
      end else begin
        #(period_ns / 2.0);
        spi_sclk = 1'b0;
        #(hold_ns - period_ns / 2.0);
        spi_cs_n = 1'b1;
      end
      cs_rise = $realtime;
      spi_mosi = 1'($urandom);
      transfers++;
      pending = 1'b0;
      -> done;
    end
  end

  task automatic transfer(input bit write, input logic [6:0] address, input logic [15:0] data_in,
                          output logic [15:0] data_out);
    request = {write, address, data_in};
    pending = 1'b1;
    @(done);
    data_out = reply;
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    transfer(1'b0, address, 16'h0000, data);
  endtask

  // test mode shifts spi_mosi on the core clock, outside any transfer
  function void drive_mosi(bit value);
    spi_mosi = value;
  endfunction

endmodule
