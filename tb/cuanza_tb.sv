`timescale 1ns/1ps

module cuanza_tb;

  import cuanza_tb_pkg::*;

  // register map
  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_NX_MINUS1 = 7'h02;
  localparam logic [6:0] ADDRESS_NZ_MINUS1 = 7'h03;
  localparam logic [6:0] ADDRESS_NY_MINUS1 = 7'h04;
  localparam logic [6:0] ADDRESS_STATUS = 7'h08;
  localparam logic [6:0] ADDRESS_OVERFLOW_COUNT = 7'h09;
  localparam logic [6:0] ADDRESS_DISCARD_COUNT = 7'h0A;
  localparam logic [6:0] ADDRESS_FRAMING_COUNT = 7'h0B;
  localparam logic [6:0] ADDRESS_BIST_FAIL = 7'h0C;
  localparam logic [6:0] ADDRESS_SAMPLES_LOW = 7'h0D;
  localparam logic [6:0] ADDRESS_BUSY_LOW = 7'h0F;

  localparam logic [15:0] CONTROL_START = 16'h0001;
  localparam logic [15:0] CONTROL_SOFT_RESET = 16'h0002;
  localparam logic [15:0] CONTROL_BIST_START = 16'h0004;
  localparam logic [15:0] CONTROL_CLEAR_STATUS = 16'h0008;

  localparam logic [15:0] FRAME_ACTIVE = 16'h0001;
  localparam logic [15:0] TABLE_READY = 16'h0002;
  localparam logic [15:0] START_REFUSED = 16'h0004;
  localparam logic [15:0] BIST_BUSY = 16'h0008;
  localparam logic [15:0] BIST_DONE = 16'h0010;
  localparam logic [15:0] BIST_FAIL_ANY = 16'h0020;
  localparam logic [15:0] FRAMING_ERROR = 16'h0040;
  localparam logic [15:0] OVERFLOW = 16'h0080;
  localparam logic [15:0] DISCARDED = 16'h0100;
  localparam logic [15:0] BIST_REFUSED = 16'h0200;
  localparam logic [15:0] STICKY_FLAGS = START_REFUSED | BIST_DONE | FRAMING_ERROR | OVERFLOW | DISCARDED | BIST_REFUSED;

  localparam logic [15:0] CHIP_ID = 16'hC4A5;

  // scene kinds
  localparam int SCENE_NOISE = 0;
  localparam int SCENE_SMOOTH = 1;
  localparam int SCENE_KEYS = 2;

  real period_ns = 11.764;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  real watchdog_ns = 1.0e6;
  real stop_after_error_ns = 30000.0;
  bit check_drops_early = 1'b1;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [2:0] scan_in;
  wire [2:0] scan_out;
  wire in_clk;
  wire in_valid;
  wire in_first;
  wire [15:0] in_data;
  wire out_clk;
  wire out_valid;
  wire [23:0] out_data;
  wire out_ready;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire word_toggle;
  wire [23:0] word_value;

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

  spi_master spi (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  ddr_source source (
    .test_clock(clk),
    .in_clk(in_clk),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data)
  );

  output_sink sink (
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .word_toggle(word_toggle),
    .word_value(word_value)
  );

  port_monitor monitor (
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_miso(spi_miso),
    .scan_out(scan_out)
  );

  scoreboard board = new();
  bit reset_seen = 1'b0;

  // words that leave a chip that has never been reset are not judged
  always @(sink.accepted)
    if (sink.accepted > 0 && reset_seen)
      board.receive(word_value);

  // core clock
  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // out_valid and spi_miso stay low while rst_n is low

  always @(negedge clk) begin
    if (reset_seen && rst_n === 1'b0 && (out_valid !== 1'b0 || spi_miso !== 1'b0))
      error($sformatf("out_valid is %b and spi_miso %b during reset", out_valid, spi_miso));
  end

  // watchdog, and an early end some time after the first error
  initial begin
    realtime first_error = 0;
    forever begin
      #10000.0;
      if (first_error == 0 && errors + board.errors + monitor.errors > 0)
        first_error = $realtime;
      if (first_error > 0 && $realtime > first_error + stop_after_error_ns) begin
        $display("BENCH ERROR %0t ns: run stopped after its first errors", $realtime);
        $display("BENCH FAIL %0d errors", errors + board.errors + monitor.errors);
        $finish;
      end
      if ($realtime > watchdog_ns) begin
        $display("BENCH ERROR %0t ns: watchdog, test %s did not finish within %0.0f ns", $realtime, test_name, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  task automatic error(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %0t ns: %s", $realtime, text);
  endtask

  task automatic note(string text);
    $display("%0t ns: %s", $realtime, text);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // register access
  task automatic write_register(logic [6:0] address, logic [15:0] data);
    spi.write(address, data);
  endtask

  task automatic read_register(logic [6:0] address, output logic [15:0] data);
    spi.read(address, data);
  endtask

  task automatic expect_register(logic [6:0] address, logic [15:0] expected, logic [15:0] mask, string what);
    logic [15:0] data;
    spi.read(address, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("%s: register %02h reads %04h, expected %04h under mask %04h", what, address, data, expected, mask));
  endtask

  // in a write, MISO carries the register's value from before the write
  task automatic write_register_checked(logic [6:0] address, logic [15:0] data, logic [15:0] previous, string what);
    logic [15:0] reply;
    spi.transfer(1'b1, address, data, reply);
    if (reply !== previous)
      error($sformatf("%s: write to %02h returned %04h on MISO, expected the old value %04h", what, address, reply, previous));
  endtask

  task automatic read_count(logic [6:0] low_address, output longint value);
    logic [15:0] low;
    logic [15:0] high;
    spi.read(low_address, low);
    spi.read(low_address + 7'd1, high);
    value = {32'h0, high, low};
  endtask

  task automatic read_status(output logic [15:0] status);
    spi.read(ADDRESS_STATUS, status);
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
        error($sformatf("%s: STATUS %04h after %0.0f ns, waiting for %04h under mask %04h", what, status, timeout_ns, value, mask));
        return;
      end
    end
  endtask

  // resets: rst_n low for its minimum length, a clk edge behind, with samples queued for the first allowed edge
  // rst_n rises 1 ns after a clk edge, inside the release window, after exactly 100 ns
  task automatic pulse_reset(int first_samples);
    @(posedge clk);
    #($ceil(100.0 / period_ns) * period_ns + 1.0 - 100.0);
    assert_reset();
    #100.0;
    release_reset(first_samples);
  endtask

  // rst_n asserted now, at any phase, and released in the window after at least 100 ns
  task automatic pulse_reset_now(int first_samples);
    assert_reset();
    #100.0;
    @(posedge clk);
    #1.0;
    release_reset(first_samples);
  endtask

  task automatic release_reset(int first_samples);
    source.hold = 1'b1;
    source.flush();
    send_junk(first_samples, 0);
    rst_n = 1'b1;
    fork
      begin
        repeat (4) @(posedge in_clk);
        source.hold = 1'b0;
      end
    join_none
    // spi_cs_n stays high for 100 ns after rst_n rises
    #100.0;
    monitor.held_valid = 1'b0;
    monitor.enabled = 1'b1;
  endtask

  task automatic assert_reset();
    monitor.enabled = 1'b0;
    rst_n = 1'b0;
    reset_seen = 1'b1;
    sink.sampled_valid = 1'b0;
    monitor.held_valid = 1'b0;
  endtask

  task automatic check_after_reset(string what);
    logic [15:0] status;
    expect_register(ADDRESS_ID, CHIP_ID, 16'hFFFF, {what, ": ID"});
    read_status(status);
    if ((status & (FRAME_ACTIVE | BIST_BUSY | (STICKY_FLAGS & ~DISCARDED))) !== 16'h0)
      error($sformatf("%s: STATUS %04h after reset", what, status));
  endtask

  // scenes
  logic [15:0] scene [$];
  int no_patterns [$];
  int scene_nx = 0;
  int scene_nz = 0;
  int scene_ny = 0;

  function automatic logic [7:0] pattern_key(int pattern, int x, int base, ref logic [7:0] history [$]);
    logic [7:0] key;
    int bank = base % 8;
    int count;
    case (pattern)
      0: key = 8'(x);
      1: key = 8'(base);
      2, 3, 4, 5: key = 8'((x % pattern) * 9 + base);
      6, 7, 8, 9, 10: begin
        count = pattern == 10 ? 8 : pattern - 4;
        key = 8'(bank + 8 * (((x % count) * 5 + base / 8) % 32));
      end
      11: key = 8'(bank + 8 * ($urandom % 32));
      12: key = 8'((($urandom % 2) ? bank : (bank + 3) % 8) + 8 * ($urandom % 32));
      13: key = 8'($urandom);
      default: begin
        if (history.size() >= 6 && $urandom % 2)
          key = history[history.size() - 1 - $urandom % 6];
        else
          key = 8'($urandom % 48);
      end
    endcase
    history.push_back(key);
    return key;
  endfunction

  // kind SCENE_KEYS: band z carries the keys of band z+1 in the pattern patterns[(z+1) % size]
  task automatic make_scene(int kind, int nx_minus1, int nz_minus1, int ny_minus1, int patterns [$]);
    logic [7:0] high;
    logic [7:0] key;
    logic [7:0] history [$];
    int pattern;
    int base;
    scene = {};
    scene_nx = nx_minus1 + 1;
    scene_nz = nz_minus1 + 1;
    scene_ny = ny_minus1 + 1;
    for (int y = 0; y < scene_ny; y++) begin
      for (int z = 0; z < scene_nz; z++) begin
        history = {};
        pattern = patterns.size() > 0 ? patterns[(z + 1) % patterns.size()] : 13;
        base = 8'(37 * z + 11);
        for (int x = 0; x < scene_nx; x++) begin
          case (kind)
            SCENE_NOISE:
              scene.push_back(16'($urandom));
            SCENE_SMOOTH:
              scene.push_back(16'(4000 + 900 * z + 13 * x + 29 * y + $urandom % 24 + ((x / 64) % 2) * 300));
            default: begin
              key = pattern_key(pattern, x, base, history);
              high = 8'(64 + 2 * z + $urandom % 8);
              scene.push_back({high, high ^ key});
            end
          endcase
        end
      end
    end
  endtask

  // idle halves after each sample: none at full rate, else 0 to spread at random
  task automatic send_scene(int spread, bit to_model = 1'b1);
    int index = 0;
    for (int y = 0; y < scene_ny; y++) begin
      for (int z = 0; z < scene_nz; z++) begin
        for (int x = 0; x < scene_nx; x++) begin
          source.push(scene[index], x == 0 && z == 0);
          if (to_model)
            board.push_sample(scene[index]);
          if (spread > 0)
            source.push_idle($urandom % (spread + 1));
          index++;
        end
      end
    end
  endtask

  task automatic send_junk(int count, int spread);
    repeat (count) begin
      source.push(16'($urandom), 1'b0);
      if (spread > 0)
        source.push_idle($urandom % (spread + 1));
    end
  endtask

  task automatic wait_source_empty(real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (source.pending() > 0 && $realtime < limit)
      cycles(64);
    if (source.pending() > 0)
      error($sformatf("input source still holds %0d halves", source.pending()));
    cycles(40);
  endtask

  // frames
  task automatic configure(int nx_minus1, int nz_minus1, int ny_minus1);
    write_register(ADDRESS_NX_MINUS1, 16'(nx_minus1));
    write_register(ADDRESS_NZ_MINUS1, 16'(nz_minus1));
    write_register(ADDRESS_NY_MINUS1, 16'(ny_minus1));
  endtask

  task automatic start_frame(int nx_minus1, int nz_minus1, int ny_minus1);
    configure(nx_minus1, nz_minus1, ny_minus1);
    write_register(ADDRESS_CONTROL, CONTROL_START);
    wait_status(FRAME_ACTIVE | TABLE_READY, FRAME_ACTIVE | TABLE_READY, 80000.0, "frame start");
    board.open_frame(nx_minus1, nz_minus1, ny_minus1);
  endtask

  task automatic wait_frame_end(real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    wait_source_empty(timeout_ns);
    if (check_drops_early)
      expect_no_drop("while the frame was sent");
    wait_status(FRAME_ACTIVE, 16'h0, timeout_ns, "frame end");
    while (!board.drained() && $realtime < limit)
      cycles(64);
    board.compare();
    if (!board.drained())
      error($sformatf("frame not complete: %0d words received, %0d expected, frame open %0d",
                      board.received.size(), board.expected.size(), board.frame_open()));
  endtask

  task automatic expect_no_drop(string what);
    logic [15:0] status;
    logic [15:0] count;
    read_register(ADDRESS_OVERFLOW_COUNT, count);
    read_status(status);
    if (count !== 16'h0 || (status & OVERFLOW) !== 16'h0)
      error($sformatf("%s: %0d samples dropped at the input FIFO (STATUS %04h)", what, count, status));
  endtask

  task automatic expect_samples(longint expected, string what);
    longint taken;
    read_count(ADDRESS_SAMPLES_LOW, taken);
    if (taken != expected)
      error($sformatf("%s: SAMPLES reads %0d, expected %0d", what, taken, expected));
  endtask

  // a plain frame: start, send at a spread, wait for the end, check counters
  task automatic run_frame(int kind, int nx_minus1, int nz_minus1, int ny_minus1, int patterns [$], int spread, string what);
    make_scene(kind, nx_minus1, nz_minus1, ny_minus1, patterns);
    start_frame(nx_minus1, nz_minus1, ny_minus1);
    note($sformatf("%s: %0dx%0dx%0d from word %0d, patterns %p, spread %0d", what, nx_minus1 + 1, nz_minus1 + 1, ny_minus1 + 1,
                   board.frame_first_word, patterns, spread));
    send_scene(spread);
    wait_frame_end(2.0e6);
    expect_no_drop(what);
    expect_samples(scene.size(), what);
    note($sformatf("%s: done, %0d words so far", what, board.received.size()));
  endtask

  // cases written by the reference model: config, samples with in_first, words
  logic [31:0] case_config [0:5];
  logic [16:0] case_input [0:131071];
  logic [23:0] case_output [0:131071];

  task automatic load_case(string name);
    int index;
    $readmemh({"tests/cases/", name, "_config.hex"}, case_config);
    $readmemh({"tests/cases/", name, "_input.hex"}, case_input, 0, case_config[4] - 1);
    $readmemh({"tests/cases/", name, "_output.hex"}, case_output, 0, case_config[5] - 1);
    scene = {};
    scene_nx = case_config[0];
    scene_nz = case_config[1];
    scene_ny = case_config[2];
    if (case_config[3] != NUM_CONTEXTS || case_config[4] != scene_nx * scene_nz * scene_ny)
      error($sformatf("case %s: configuration %p does not fit", name, case_config));
    index = 0;
    for (int y = 0; y < scene_ny; y++)
      for (int z = 0; z < scene_nz; z++)
        for (int x = 0; x < scene_nx; x++) begin
          if (case_input[index][16] !== (x == 0 && z == 0))
            error($sformatf("case %s: in_first of sample %0d differs from its place", name, index));
          scene.push_back(case_input[index][15:0]);
          index++;
        end
  endtask

  // the bench's own model must give the case's words
  task automatic check_case_words(string name, int first_word);
    int mismatches = 0;
    if (board.expected.size() != first_word + case_config[5])
      error($sformatf("case %s: bench model gives %0d words, the case %0d", name, board.expected.size() - first_word, case_config[5]));
    for (int i = 0; i < case_config[5] && first_word + i < board.expected.size(); i++)
      if (board.expected[first_word + i] !== case_output[i])
        mismatches++;
    if (mismatches > 0)
      error($sformatf("case %s: bench model and case differ in %0d words", name, mismatches));
  endtask

  task automatic run_case_start(string name);
    int first_word;
    load_case(name);
    start_frame(scene_nx - 1, scene_nz - 1, scene_ny - 1);
    first_word = board.frame_first_word;
    send_scene(0);
    check_case_words(name, first_word);
  endtask

  task automatic run_case(string name, int spread);
    int first_word;
    load_case(name);
    start_frame(scene_nx - 1, scene_nz - 1, scene_ny - 1);
    first_word = board.frame_first_word;
    send_scene(spread);
    check_case_words(name, first_word);
    wait_frame_end(1.0e7);
    expect_no_drop(name);
    expect_samples(scene.size(), name);
    note($sformatf("case %s: %0dx%0dx%0d, %0d words so far", name, scene_nx, scene_nz, scene_ny, board.received.size()));
  endtask

  // tests
  `include "cuanza_tests.svh"

  initial begin
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 3'b000;
    $timeformat(-9, 1, "", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stop_after_error_ns=%f", stop_after_error_ns));
    void'($urandom(seed));
    monitor.period_ns = period_ns;
    source.phase_ns = 1.0 + ($urandom % 2400) / 100.0;
    void'($value$plusargs("in_phase_ns=%f", source.phase_ns));

    // random start state: the chip runs unreset for a while
    #(20.0 + $urandom % 300);
    pulse_reset(0);
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    case (test_name)
      "workload": test_workload();
      "conflict_free": test_conflict_free();
      "table_keys": test_table_keys();
      "carry": test_carry();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "frame_control": test_frame_control();
      "overflow": test_overflow();
      "bist": test_bist();
      "random": test_random();
      "latency": test_latency();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    cycles(100);
    board.final_check();
    errors += board.errors + monitor.errors;
    note($sformatf("%0d frames, %0d samples, %0d words compared, %0d frames decoded",
                   board.frame_number, board.samples_total, board.checked, board.frames_decoded));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
