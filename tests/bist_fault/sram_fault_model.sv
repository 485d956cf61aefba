`timescale 1ns/1ps

module sram_fault_model #(
  parameter int WIDTH = 64,
  parameter int DEPTH_BITS = 11
) (
  input  logic                  A_CLK,
  input  logic                  A_MEN,
  input  logic                  A_WEN,
  input  logic                  A_REN,
  input  logic [DEPTH_BITS-1:0] A_ADDR,
  input  logic [WIDTH-1:0]      A_DIN,
  input  logic [WIDTH-1:0]      A_BM,
  output logic [WIDTH-1:0]      A_DOUT,
  input  logic                  A_BIST_EN,
  input  logic                  A_BIST_MEN,
  input  logic                  A_BIST_WEN,
  input  logic                  A_BIST_REN,
  input  logic [DEPTH_BITS-1:0] A_BIST_ADDR,
  input  logic [WIDTH-1:0]      A_BIST_DIN,
  input  logic [WIDTH-1:0]      A_BIST_BM
);

  logic [WIDTH-1:0] memory [0:(1 << DEPTH_BITS) - 1];
  logic [WIDTH-1:0] read_data;

  // planted fault: one cell stuck at a value, in each macro of +fault=bankN,bufferN,...
  bit planted;
  int fault_runs = 1000;
  int bist_runs = 0;
  int fault_address = 300;
  int fault_bit = 5;
  bit fault_value = 1'b1;
  int guard_errors;
  logic previous_enable;
  logic previous_access;

  function automatic bit path_has(string path, string text);
    if (text.len() == 0 || text.len() > path.len())
      return 1'b0;
    for (int i = 0; i + text.len() <= path.len(); i++)
      if (path.substr(i, i + text.len() - 1) == text)
        return 1'b1;
    return 1'b0;
  endfunction

  // bank3 names the instance u_bank[3]
  function automatic bit names_this(string macro);
    int split;
    split = macro.len();
    while (split > 0 && macro[split - 1] >= "0" && macro[split - 1] <= "9")
      split--;
    if (split == 0 || split == macro.len())
      return 1'b0;
    return path_has($sformatf("%m"), {".u_", macro.substr(0, split - 1), "[", macro.substr(split, macro.len() - 1), "]."});
  endfunction

  initial begin
    string text;
    int start;
    if ($value$plusargs("fault=%s", text)) begin
      start = 0;
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          if (i > start && names_this(text.substr(start, i - 1)))
            planted = 1'b1;
          start = i + 1;
        end
    end
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_runs=%d", fault_runs));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    fault_address = fault_address % (1 << DEPTH_BITS);
    fault_bit = fault_bit % WIDTH;
    if (planted)
      $display("fault planted in %m: address %0d bit %0d stuck at %0d", fault_address, fault_bit, fault_value);
  end

  // the fault lasts for the first fault_runs BIST runs, so that a later run shows the flags cleared
  always @(posedge A_BIST_EN)
    bist_runs++;

  wire                  faulty = planted && bist_runs <= fault_runs;
  wire                  clock_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                  write_enable = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                  read_enable = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [DEPTH_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]      data_in = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0]      mask = A_BIST_EN ? A_BIST_BM : A_BM;

  always @(posedge A_CLK) begin
    logic [WIDTH-1:0] word;
    if (clock_enable === 1'b1 && write_enable === 1'b1) begin
      word = (memory[address] & ~mask) | (data_in & mask);
      if (faulty && address == fault_address)
        word[fault_bit] = fault_value;
      memory[address] <= word;
      if (read_enable === 1'b1)
        read_data <= word;
    end else if (clock_enable === 1'b1 && read_enable === 1'b1) begin
      word = memory[address];
      if (faulty && address == fault_address)
        word[fault_bit] = fault_value;
      read_data <= word;
    end
  end

  assign A_DOUT = read_data;

  // no access in the cycle before or after a change of A_BIST_EN
  always @(posedge A_CLK) begin
    logic access;
    access = A_MEN === 1'b1 || A_BIST_MEN === 1'b1;
    if (previous_enable !== 1'bx && A_BIST_EN !== previous_enable && (access || previous_access)) begin
      guard_errors++;
      $error("%m: access next to an A_BIST_EN change to %b at %0t (A_MEN %b, A_BIST_MEN %b, previous access %b)",
             A_BIST_EN, $realtime, A_MEN, A_BIST_MEN, previous_access);
    end
    previous_enable = A_BIST_EN;
    previous_access = access;
  end

endmodule
