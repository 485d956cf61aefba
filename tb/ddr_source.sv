`timescale 1ns/1ps

module ddr_source (
  input  logic test_clock,
  output logic in_clk,
  output logic in_valid,
  output logic in_first,
  output logic [15:0] in_data
);

  real half_period_ns = 12.5;
  real phase_ns = 3.0;
  real launch_min_ns = 2.0;
  real launch_max_ns = 5.0;
  int pause_percent = 0;

  // a queue of halves: bit 17 valid, bit 16 first, bits 15:0 data
  logic [17:0] halves [$];
  bit hold = 1'b0;
  bit running = 1'b0;
  bit follow = 1'b0;
  longint valid_sent = 0;
  longint edges = 0;

  initial begin
    in_clk = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = 16'h0000;
    #1.0;
    #(phase_ns);
    running = 1'b1;
    forever begin
      // in test mode in_clk copies the core clock, so the pin and the clock
      // that test mode selects in its place never differ
      if (follow) begin
        @(test_clock);
        in_clk = test_clock;
      end else begin
        #(half_period_ns);
        if (pause_percent > 0 && $urandom % 100 < pause_percent)
          #(1.0 + $urandom % 200);
        in_clk = ~in_clk;
      end
    end
  end

  function real launch_delay();
    return launch_min_ns + ($urandom % 1001) * (launch_max_ns - launch_min_ns) / 1000.0;
  endfunction

  // each edge launches the half captured at the next edge
  always @(in_clk) begin
    logic [17:0] half;
    edges++;
    #(launch_delay());
    if (!hold && halves.size() > 0) begin
      half = halves.pop_front();
    end else begin
      half = {1'b0, 1'($urandom), 16'($urandom)};
    end
    if (!half[17])
      half[16:0] = {1'($urandom), 16'($urandom)};
    in_valid = half[17];
    in_first = half[16];
    in_data = half[15:0];
    if (half[17])
      valid_sent++;
  end

  function void push(logic [15:0] data, bit first);
    halves.push_back({1'b1, first, data});
  endfunction

  function void push_idle(int count);
    repeat (count)
      halves.push_back(18'h0);
  endfunction

  function void flush();
    halves = {};
  endfunction

  function int pending();
    return halves.size();
  endfunction

endmodule
