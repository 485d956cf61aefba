`timescale 1ns/1ps

module output_sink
  import cuanza_tb_pkg::*;
(
  input  logic out_clk,
  input  logic out_valid,
  input  logic [23:0] out_data,
  output logic out_ready,
  output logic word_toggle,
  output logic [23:0] word_value
);

  ready_mode_t mode = READY_HIGH;
  int percent = 50;
  int burst_cycles = 200;
  real ready_delay_max_ns = 4.7;
  longint accepted = 0;
  longint cycles = 0;

  logic sampled_valid = 1'b0;
  logic sampled_ready = 1'b0;
  logic [23:0] sampled_data = 24'h0;
  int pause_left = 0;
  int pause_length = 0;
  int burst_left = 0;

  initial begin
    out_ready = 1'b1;
    word_toggle = 1'b0;
    word_value = 24'h0;
  end

  // values settle within the output budget, so sample them mid-cycle
  always @(negedge out_clk) begin
    sampled_valid = out_valid;
    sampled_ready = out_ready;
    sampled_data = out_data;
  end

  always @(posedge out_clk) begin
    bit take;
    bit next_ready;

    cycles++;
    take = sampled_valid === 1'b1 && sampled_ready === 1'b1;
    if (take) begin
      word_value = sampled_data;
      word_toggle = ~word_toggle;
      accepted++;
    end

    case (mode)
      READY_HIGH:
        next_ready = 1'b1;
      READY_LOW:
        next_ready = 1'b0;
      READY_AFTER_WORD: begin
        // after each word, ready falls for 1, 2, ... 7 cycles, so every word position sees it fall
        if (take) begin
          pause_length = pause_length % 7 + 1;
          pause_left = pause_length;
        end
        next_ready = pause_left == 0;
        if (pause_left > 0)
          pause_left--;
      end
      READY_RANDOM:
        next_ready = ($urandom % 100) < percent;
      READY_TOGGLE:
        next_ready = ~sampled_ready;
      READY_BURSTS: begin
        if (burst_left == 0)
          burst_left = 1 + $urandom % burst_cycles;
        burst_left--;
        next_ready = burst_left == 0 ? ~sampled_ready : sampled_ready;
      end
      default:
        next_ready = 1'b1;
    endcase

    #(0.2 + ($urandom % 100) * (ready_delay_max_ns - 0.2) / 100.0);
    out_ready = next_ready;
  end

endmodule
