module reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic in_clk,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic test_mode,
  input  logic soft_request,
  output logic core_rst_n,
  output logic in_rst_n,
  output logic spi_rst_n,
  output logic spi_hold_rst_n,
  output logic in_clock,
  output logic spi_clock,
  output logic soft_reset
);

  // test clocks
  clock_mux u_in_clock (
    .clk0(in_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(in_clock)
  );

  clock_mux u_spi_clock (
    .clk0(spi_sclk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(spi_clock)
  );

  // reset release
  logic core_synced;
  logic in_synced;

  synchronizer u_core_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_synced)
  );

  synchronizer u_in_sync (
    .clk(in_clock),
    .rst_n(rst_n),
    .d(1'b1),
    .q(in_synced)
  );

  // test bypass
  // a mux cell, because a choice built of gates lets rst_n reach every
  // register through logic in functional mode too.
  reset_mux u_core_bypass (
    .rst0_n(core_synced),
    .rst1_n(rst_n),
    .select(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_mux u_in_bypass (
    .rst0_n(in_synced),
    .rst1_n(rst_n),
    .select(test_mode),
    .rst_out_n(in_rst_n)
  );

  // spi resets
  // spi_sclk is idle while spi_cs_n is high, so the shift register is held in
  // reset by spi_cs_n directly. the write hold flops see rst_n alone, so that
  // a write survives spi_cs_n rising right after its last edge.
  logic spi_shift_rst_n;

  assign spi_shift_rst_n = rst_n & ~spi_cs_n;

  reset_mux u_spi_bypass (
    .rst0_n(spi_shift_rst_n),
    .rst1_n(rst_n),
    .select(test_mode),
    .rst_out_n(spi_rst_n)
  );

  assign spi_hold_rst_n = rst_n;

  // soft reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      soft_reset <= 1'b0;
    end else begin
      soft_reset <= soft_request;
    end
  end

endmodule
