`timescale 1ns/1ps

module bist_fault_tb;

  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h08;
  localparam logic [6:0] ADDRESS_BIST_FAIL = 7'h0C;
  localparam logic [15:0] CONTROL_START = 16'h0001;
  localparam logic [15:0] CONTROL_BIST_START = 16'h0004;
  localparam logic [15:0] FRAME_ACTIVE = 16'h0001;
  localparam logic [15:0] TABLE_READY = 16'h0002;
  localparam logic [15:0] BIST_BUSY = 16'h0008;
  localparam logic [15:0] BIST_DONE = 16'h0010;
  localparam logic [15:0] BIST_FAIL_ANY = 16'h0020;
  localparam logic [15:0] BIST_REFUSED = 16'h0200;

  real period_ns = 11.764;
  int errors = 0;
  logic [15:0] first_fail;
  logic [15:0] second_fail;

  logic clk;
  logic rst_n;
  wire in_clk;
  wire in_valid;
  wire in_first;
  wire [15:0] in_data;
  wire out_clk;
  wire out_valid;
  wire [23:0] out_data;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire [2:0] scan_out;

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
    .out_ready(1'b1),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(3'b000),
    .scan_out(scan_out)
  );

  spi_master spi (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  ddr_source source (
    .in_clk(in_clk),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #5.0e6;
    $display("BENCH ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic error(string text);
    errors++;
    $display("BENCH ERROR %0t ns: %s", $realtime, text);
  endtask

  task automatic wait_status(logic [15:0] mask, logic [15:0] value, real timeout_ns, string what);
    logic [15:0] status;
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      spi.read(ADDRESS_STATUS, status);
      if ((status & mask) === value)
        return;
      if ($realtime > limit) begin
        error($sformatf("%s: STATUS %04h", what, status));
        return;
      end
    end
  endtask

  // a short frame, so that the macros leave functional traffic for BIST
  task automatic traffic_frame();
    spi.write(7'h02, 16'd63);
    spi.write(7'h03, 16'd7);
    spi.write(7'h04, 16'd0);
    spi.write(ADDRESS_CONTROL, CONTROL_START);
    wait_status(FRAME_ACTIVE | TABLE_READY, FRAME_ACTIVE | TABLE_READY, 60000.0, "frame start");
    for (int i = 0; i < 64 * 8; i++)
      source.push(16'($urandom), i == 0);
  endtask

  task automatic bist_run(string what, logic [15:0] expected_fail);
    logic [15:0] status;
    logic [15:0] fail;
    spi.write(ADDRESS_CONTROL, CONTROL_BIST_START);
    wait_status(BIST_BUSY | BIST_DONE, BIST_DONE, 1.0e6, what);
    spi.read(ADDRESS_BIST_FAIL, fail);
    spi.read(ADDRESS_STATUS, status);
    $display("%s: BIST_FAIL %03h, STATUS %04h", what, fail, status);
    if (fail !== expected_fail)
      error($sformatf("%s: BIST_FAIL reads %03h, expected %03h", what, fail, expected_fail));
    if (((status & BIST_FAIL_ANY) != 0) !== (expected_fail != 0))
      error($sformatf("%s: BIST_FAIL_ANY is %b", what, (status & BIST_FAIL_ANY) != 0));
  endtask

  initial begin
    logic [15:0] status;
    $timeformat(-9, 1, "", 0);
    first_fail = 16'h0;
    void'($value$plusargs("expect=%h", first_fail));
    second_fail = first_fail;
    void'($value$plusargs("expect_second=%h", second_fail));
    void'($value$plusargs("period_ns=%f", period_ns));
    rst_n = 1'b1;
    #50.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    #100.0;

    // BIST refused in traffic, entered right after the frame, and left for another frame
    traffic_frame();
    spi.write(ADDRESS_CONTROL, CONTROL_BIST_START);
    spi.read(ADDRESS_STATUS, status);
    if ((status & (BIST_REFUSED | BIST_BUSY)) !== BIST_REFUSED)
      error($sformatf("BIST start during a frame: STATUS %04h", status));
    wait_status(FRAME_ACTIVE, 16'h0, 1.0e6, "frame end");
    bist_run("BIST after traffic", first_fail);
    traffic_frame();
    wait_status(FRAME_ACTIVE, 16'h0, 1.0e6, "frame after BIST");
    bist_run("second BIST", second_fail);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
