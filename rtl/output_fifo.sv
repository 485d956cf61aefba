module output_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        soft_reset,

  input  logic        push,
  input  logic [23:0] push_data,
  output logic        space,

  input  logic        held,
  input  logic        taken,
  output logic        head_valid,
  output logic [23:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    seen;

  // storage, one gated clock an entry
  logic [23:0] entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic enable;
    logic gated_clk;

    assign enable = push && write_pointer == POINTER_BITS'(i);

    clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    logic [23:0] stored;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= 24'd0;
      end else begin
        stored <= push_data;
      end
    end

    assign entries[i] = stored;
  end

  // a word taken by the output stage is popped one cycle later, when its toggle is seen
  logic                    pop;
  logic [POINTER_BITS-1:0] head_pointer;

  assign pop = taken != seen;
  assign head_pointer = read_pointer + POINTER_BITS'(pop) + POINTER_BITS'(held);
  assign head_valid = count > (POINTER_BITS + 1)'(pop) + (POINTER_BITS + 1)'(held);
  assign head_data = entries[head_pointer];
  assign space = count != (POINTER_BITS + 1)'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      seen <= 1'b0;
    end else if (soft_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      seen <= 1'b0;
    end else begin
      seen <= taken;
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

endmodule
