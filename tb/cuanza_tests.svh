// workload: the noise scene at the full input rate
task automatic test_workload();
  longint taken;
  longint busy;

  watchdog_ns = 4.0e6;
  expect_register(ADDRESS_ID, CHIP_ID, 16'hFFFF, "ID");
  run_case("workload", 0);
  expect_register(ADDRESS_DISCARD_COUNT, 16'h0, 16'hFFFF, "workload discards");
  expect_register(ADDRESS_FRAMING_COUNT, 16'h0, 16'hFFFF, "workload framing errors");
  read_count(ADDRESS_SAMPLES_LOW, taken);
  read_count(ADDRESS_BUSY_LOW, busy);
  if (busy == 0)
    error("workload: BUSY reads 0");
  else
    $display("FIGURE sustained_rate %0.4f", real'(taken) / real'(busy));
  note($sformatf("workload: %0d samples, %0d busy cycles, %0d words", taken, busy, board.received.size()));
endtask

// keys that never meet a busy bank: every stall is a fault
task automatic test_conflict_free();
  longint taken;
  longint busy;

  watchdog_ns = 2.0e6;
  run_case("conflict_free", 0);
  read_count(ADDRESS_SAMPLES_LOW, taken);
  read_count(ADDRESS_BUSY_LOW, busy);
  $display("FIGURE conflict_free_stalls %0d", busy - taken);
  if (busy != taken)
    error($sformatf("conflict-free: %0d busy cycles for %0d samples", busy, taken));
endtask

// repeated keys, runs of one key, keys cycling in one bank, and frame shapes at their limits
task automatic test_table_keys();
  watchdog_ns = 4.0e6;
  run_case("repeat_keys", 2);
  run_case("flat_band", 0);
  run_case("bank_cycle", 0);
  run_case("extremes", 0);
  run_case("single", 0);
  run_case("narrow", 0);
  run_case("one_band", 0);
  run_case("all_bands", 0);
  run_frame(SCENE_KEYS, 127, 15, 1, {1, 1, 2, 3, 4, 5, 6, 7, 8, 0, 1, 13, 14, 6, 7, 8}, 0, "repeated keys at full rate");
  run_frame(SCENE_KEYS, 127, 7, 1, {9, 9, 10, 11, 12, 9, 10, 11}, 3, "full write buffer");
  run_frame(SCENE_KEYS, 0, 4, 3, {14}, 0, "one column");
  run_frame(SCENE_SMOOTH, 36, 0, 2, no_patterns, 0, "band 0 only");
  run_frame(SCENE_KEYS, 7, 127, 1, {13, 14, 1}, 0, "128 bands");
  run_frame(SCENE_SMOOTH, 1023, 1, 0, no_patterns, 0, "1024 columns");
endtask

// carries through long runs of ones, which the packer must hold back
task automatic test_carry();
  watchdog_ns = 1.0e6;
  run_case("carry", 0);
  sink.mode = READY_RANDOM;
  sink.percent = 70;
  run_case("carry", 1);
  sink.mode = READY_HIGH;
endtask

// output back-pressure, with input slow enough that nothing is dropped
task automatic test_backpressure();
  int first_word;
  watchdog_ns = 4.0e6;
  sink.mode = READY_AFTER_WORD;
  run_frame(SCENE_NOISE, 255, 3, 0, no_patterns, 10, "ready low after every word");
  sink.mode = READY_TOGGLE;
  run_frame(SCENE_NOISE, 127, 5, 0, no_patterns, 4, "ready toggling");
  sink.mode = READY_RANDOM;
  sink.percent = 30 + $urandom % 40;
  run_frame(SCENE_KEYS, 99, 7, 1, {13, 14}, 6, $sformatf("ready random %0d%%", sink.percent));
  sink.mode = READY_BURSTS;
  sink.burst_cycles = 120;
  run_frame(SCENE_NOISE, 200, 4, 0, no_patterns, 12, "ready in bursts");
  sink.mode = READY_RANDOM;
  sink.percent = 60;
  run_frame(SCENE_SMOOTH, 511, 3, 0, no_patterns, 0, "smooth scene at full rate");

  // the flush waits behind a stopped receiver
  sink.mode = READY_HIGH;
  make_scene(SCENE_SMOOTH, 63, 3, 0, no_patterns);
  start_frame(63, 3, 0);
  send_scene(2);
  while (source.pending() > 0)
    cycles(1);
  cycles(4);
  sink.mode = READY_LOW;
  cycles(600);
  wait_status(FRAME_ACTIVE, 16'h0, 40000.0, "frame end with the receiver stopped");
  expect_no_drop("stopped receiver");

  // the next frame starts while words of this one still wait
  note($sformatf("%0d words of the last frame wait behind the stopped receiver", board.expected.size() - board.received.size()));
  load_case("small");
  start_frame(scene_nx - 1, scene_nz - 1, scene_ny - 1);
  first_word = board.frame_first_word;
  sink.mode = READY_AFTER_WORD;
  send_scene(10);
  check_case_words("small", first_word);
  wait_frame_end(1.0e6);
  expect_no_drop("start behind a stopped receiver");
  sink.mode = READY_HIGH;
endtask

// resets alone, together, in traffic and across clock crossings
task automatic expect_discards(int count, string what);
  expect_register(ADDRESS_DISCARD_COUNT, 16'(count), 16'hFFFF, what);
endtask

task automatic traffic_frame_start(int nx_minus1, int nz_minus1, int ny_minus1);
  make_scene(SCENE_NOISE, nx_minus1, nz_minus1, ny_minus1, no_patterns);
  start_frame(nx_minus1, nz_minus1, ny_minus1);
  send_scene(0);
endtask

// rst_n a number of clk cycles after the call, while an SPI write may still be finishing
task automatic reset_after(int clk_cycles);
  cycles(clk_cycles);
  pulse_reset(0);
  wait (spi_cs_n === 1'b1);
  #100.0;
endtask

// traffic runs on into the soft reset; the input stops at the last SCLK edge and restarts five cycles later
task automatic soft_reset_with_samples(int count);
  monitor.hold_check = 1'b0;
  fork
    write_register(ADDRESS_CONTROL, CONTROL_SOFT_RESET);
    begin
      @(negedge spi_cs_n);
      repeat (24) @(posedge spi_sclk);
      source.hold = 1'b1;
      source.flush();
      send_junk(count, 0);
      cycles(5);
      source.hold = 1'b0;
    end
  join
  wait_source_empty(1.0e5);
  monitor.held_valid = 1'b0;
  monitor.hold_check = 1'b1;
endtask

// samples caught in the input path by a soft reset may be cleared or counted
task automatic expect_discards_after_soft_reset(int count, string what);
  logic [15:0] value;
  read_register(ADDRESS_DISCARD_COUNT, value);
  if (value < count || value > count + 4)
    error($sformatf("%s: DISCARD_COUNT reads %0d, expected %0d to %0d", what, value, count, count + 4));
endtask

// test mode
// rst_n is pulsed on entry with in_clk copying clk, so that the clock muxes
// switch without an edge, and test_mode falls while clk is high for the same reason
task automatic enter_test_mode();
  monitor.enabled = 1'b0;
  @(posedge clk);
  #1.0;
  assert_reset();
  source.flush();
  source.hold = 1'b0;
  source.follow = 1'b1;
  spi.drive_mosi(1'b0);
  test_mode = 1'b1;
  #100.0;
  @(posedge clk);
  #1.0;
  rst_n = 1'b1;
endtask

task automatic leave_test_mode();
  @(posedge clk);
  #1.0;
  test_mode = 1'b0;
  cycles(8);
  monitor.held_valid = 1'b0;
  monitor.enabled = 1'b1;
endtask

task automatic reset_after_test_mode();
  @(posedge clk);
  #1.0;
  assert_reset();
  source.follow = 1'b0;
  #100.0;
  @(posedge clk);
  #1.0;
  release_reset(0);
endtask

// the shift register runs on clk from the release of rst_n, so spi_mosi held
// low reads ID, with bit 15 after the 8th edge. each bit is taken late in its
// cycle, as the master takes it before the next edge.
task automatic expect_test_mode_id(string what);
  logic [15:0] reply;
  for (int k = 1; k <= 24; k++) begin
    @(posedge clk);
    if (k >= 8 && k <= 23) begin
      #(period_ns * 0.75);
      reply[23 - k] = spi_miso;
    end
  end
  if (reply !== CHIP_ID)
    error($sformatf("%s: spi_miso gives %04h in the read after rst_n, expected ID %04h", what, reply, CHIP_ID));
endtask

// halves launched after a falling clk edge span the next rising edge
task automatic send_test_mode_samples(int count, bit at_rise);
  @(posedge clk);
  #(period_ns / 2.0 - 0.5);
  repeat (count) begin
    if (at_rise) begin
      source.push(16'($urandom), 1'b0);
      source.push_idle(1);
    end else begin
      source.push_idle(1);
      source.push(16'($urandom), 1'b0);
    end
  end
  while (source.pending() > 0)
    cycles(1);
  cycles(60);
endtask

// in test mode the input is captured at rising clk edges only. the FIFO's
// clock gates are open, so every entry reloads each cycle and a sample can be
// read twice.
task automatic test_mode_capture(bit at_rise, int count);
  logic [15:0] discards;
  string what;
  what = at_rise ? "test mode, samples at rising clk edges" : "test mode, samples at falling clk edges";
  enter_test_mode();
  expect_test_mode_id(what);
  cycles(4);
  send_test_mode_samples(count, at_rise);
  leave_test_mode();
  read_register(ADDRESS_DISCARD_COUNT, discards);
  if (at_rise && (discards < count || discards > 2 * count + 2))
    error($sformatf("%s: DISCARD_COUNT reads %0d for %0d samples, expected %0d to %0d", what, discards, count, count, 2 * count + 2));
  if (!at_rise && discards !== 16'h0)
    error($sformatf("%s: DISCARD_COUNT reads %0d, expected no sample taken", what, discards));
  expect_register(ADDRESS_OVERFLOW_COUNT, 16'h0, 16'hFFFF, what);
  reset_after_test_mode();
endtask

task automatic test_resets();
  logic [15:0] nx_default;
  logic [15:0] ny_default;
  logic [15:0] value;
  int first;
  watchdog_ns = 6.0e6;

  // first access right at the end of the wait after the power-on reset
  expect_register(ADDRESS_ID, CHIP_ID, 16'hFFFF, "first access after power-on reset");
  check_after_reset("power-on");
  nx_default = 16'h0;
  ny_default = 16'h0;
  expect_register(ADDRESS_NX_MINUS1, 16'h0, 16'hFFFF, "NX_MINUS1 reset value");
  expect_register(ADDRESS_NZ_MINUS1, 16'h0, 16'hFFFF, "NZ_MINUS1 reset value");
  expect_register(ADDRESS_NY_MINUS1, 16'h0, 16'hFFFF, "NY_MINUS1 reset value");

  // first samples at the first allowed in_clk edge
  first = 3 + $urandom % 10;
  pulse_reset(first);
  expect_register(ADDRESS_ID, CHIP_ID, 16'hFFFF, "first access after rst_n");
  wait_source_empty(1.0e5);
  expect_discards(first, "samples at the first allowed edge after rst_n");
  expect_register(ADDRESS_STATUS, DISCARDED, DISCARDED, "discard flag");

  // no port takes a transfer while rst_n is low
  @(posedge clk);
  #1.0;
  assert_reset();
  #200.0;
  send_junk(20, 1);
  write_register(ADDRESS_NY_MINUS1, ny_default ^ 16'h00F0);
  wait_source_empty(1.0e5);
  source.hold = 1'b1;
  rst_n = 1'b1;
  #100.0;
  source.hold = 1'b0;
  monitor.enabled = 1'b1;
  expect_register(ADDRESS_NY_MINUS1, ny_default, 16'hFFFF, "SPI write during rst_n");
  expect_discards(0, "samples during rst_n");
  if (board.received.size() != 0)
    error($sformatf("%0d words left the chip with no frame", board.received.size()));

  // rst_n in mid-traffic
  traffic_frame_start(63, 7, 3);
  cycles(400 + $urandom % 800);
  first = 1 + $urandom % 8;
  pulse_reset(first);
  expect_register(ADDRESS_ID, CHIP_ID, 16'hFFFF, "first access after rst_n in traffic");
  board.abort_frame();
  wait_source_empty(1.0e5);
  check_after_reset("rst_n in traffic");
  expect_discards(first, "first samples after rst_n in traffic");
  run_frame(SCENE_KEYS, 31, 7, 1, {13, 14, 1, 2}, 0, "frame after rst_n");

  // soft reset in mid-traffic keeps the configuration
  traffic_frame_start(47, 5, 3);
  cycles(200 + $urandom % 400);
  soft_reset_with_samples(first);
  board.abort_frame();
  check_after_reset("soft reset in traffic");
  expect_register(ADDRESS_NX_MINUS1, 16'd47, 16'hFFFF, "NX_MINUS1 after soft reset");
  expect_register(ADDRESS_NZ_MINUS1, 16'd5, 16'hFFFF, "NZ_MINUS1 after soft reset");
  expect_register(ADDRESS_NY_MINUS1, 16'd3, 16'hFFFF, "NY_MINUS1 after soft reset");
  expect_discards_after_soft_reset(first, "samples after soft reset in traffic");
  run_frame(SCENE_KEYS, 31, 7, 1, {14, 13, 5}, 0, "frame after soft reset");

  // both together: rst_n in each cycle after a soft reset write, in traffic
  for (int k = 0; k < 7; k++) begin
    traffic_frame_start(63, 3, 3);
    cycles(100 + $urandom % 200);
    monitor.hold_check = 1'b0;
    fork
      write_register(ADDRESS_CONTROL, CONTROL_SOFT_RESET);
      begin
        @(negedge spi_cs_n);
        repeat (24) @(posedge spi_sclk);
        reset_after(k);
      end
    join
    monitor.hold_check = 1'b1;
    board.abort_frame();
    check_after_reset($sformatf("soft reset and rst_n %0d cycles apart", k));
    expect_discards(0, "no samples after both resets");
  end
  run_frame(SCENE_NOISE, 31, 3, 1, no_patterns, 0, "frame after both resets");

  // rst_n in the middle of a write: the transfer is lost
  write_register(ADDRESS_NZ_MINUS1, 16'd9);
  fork
    write_register(ADDRESS_NZ_MINUS1, 16'd3);
    begin
      @(negedge spi_cs_n);
      repeat (12) @(posedge spi_sclk);
      #3.0;
      assert_reset();
      wait (spi_cs_n === 1'b1);
      source.hold = 1'b1;
      source.flush();
      @(posedge clk);
      #1.0;
      rst_n = 1'b1;
      #100.0;
      source.hold = 1'b0;
      monitor.enabled = 1'b1;
    end
  join
  expect_register(ADDRESS_NZ_MINUS1, 16'h0, 16'hFFFF, "write cut by rst_n in mid-transfer");

  // soft reset and start in one write restart the chip
  traffic_frame_start(63, 3, 1);
  cycles(300 + $urandom % 300);
  monitor.hold_check = 1'b0;
  fork
    write_register(ADDRESS_CONTROL, CONTROL_SOFT_RESET | CONTROL_START);
    begin
      @(negedge spi_cs_n);
      repeat (24) @(posedge spi_sclk);
      source.hold = 1'b1;
      source.flush();
    end
  join
  cycles(20);
  source.hold = 1'b0;
  monitor.held_valid = 1'b0;
  monitor.hold_check = 1'b1;
  board.abort_frame();
  wait_status(FRAME_ACTIVE | TABLE_READY, FRAME_ACTIVE | TABLE_READY, 80000.0, "start with soft reset");
  board.open_frame(63, 3, 1);
  make_scene(SCENE_KEYS, 63, 3, 1, {13, 14});
  send_scene(0);
  wait_frame_end(2.0e6);
  expect_no_drop("start with soft reset");

  // rst_n in each cycle of a register write's crossing
  for (int k = 0; k < 7; k++) begin
    fork
      write_register(ADDRESS_NX_MINUS1, 16'(k + 5));
      begin
        @(negedge spi_cs_n);
        repeat (24) @(posedge spi_sclk);
        reset_after(k);
      end
    join
    expect_register(ADDRESS_NX_MINUS1, nx_default, 16'hFFFF, $sformatf("register write cut by rst_n after %0d cycles", k));
    write_register(ADDRESS_NX_MINUS1, 16'(k + 9));
    expect_register(ADDRESS_NX_MINUS1, 16'(k + 9), 16'hFFFF, "register write after rst_n");
  end

  // resets at phases 1.5625 ns apart over an in_clk period, with samples arriving
  for (int k = 0; k < 16; k++) begin
    send_junk(200, 0);
    @(posedge in_clk);
    cycles(10);
    @(posedge in_clk);
    #(k * 1.5625);
    if (k % 2 == 0) begin
      first = 2 + $urandom % 6;
      pulse_reset_now(first);
      wait_source_empty(1.0e5);
      expect_discards(first, $sformatf("samples after rst_n at input phase %0d", k));
    end else begin
      write_register(ADDRESS_CONTROL, CONTROL_SOFT_RESET);
      source.flush();
      cycles(30);
      read_register(ADDRESS_DISCARD_COUNT, value);
      send_junk(16, 0);
      wait_source_empty(1.0e5);
      expect_discards(int'(value) + 16, $sformatf("samples after soft reset at input phase %0d", k));
    end
  end

  // test mode, then a frame in functional mode
  test_mode_capture(1'b0, 8);
  test_mode_capture(1'b1, 8);
  check_after_reset("after test mode");
  run_frame(SCENE_NOISE, 63, 3, 1, no_patterns, 0, "frame after crossing resets and test mode");
endtask

// frame control: register map, SPI edge cases, refused starts, shadow configuration, mid-line start, framing errors
task automatic test_frame_control();
  logic [15:0] value;
  logic [15:0] discards;
  longint taken;
  int split;
  watchdog_ns = 4.0e6;

  // register map
  expect_register(ADDRESS_ID, CHIP_ID, 16'hFFFF, "ID");
  expect_register(7'h05, 16'h0, 16'hFFFF, "unused address 05");
  expect_register(7'h11, 16'h0, 16'hFFFF, "unused address 11");
  expect_register(7'h7F, 16'h0, 16'hFFFF, "unused address 7F");
  write_register(ADDRESS_ID, 16'h1234);
  write_register(7'h05, 16'hFFFF);
  expect_register(ADDRESS_ID, CHIP_ID, 16'hFFFF, "ID after a write");
  expect_register(7'h05, 16'h0, 16'hFFFF, "unused address after a write");
  expect_register(ADDRESS_CONTROL, 16'h0, 16'hFFFF, "CONTROL reads 0");
  write_register(ADDRESS_NX_MINUS1, 16'hFFFF);
  write_register(ADDRESS_NZ_MINUS1, 16'hFFFF);
  write_register(ADDRESS_NY_MINUS1, 16'hFFFF);
  expect_register(ADDRESS_NX_MINUS1, 16'h03FF, 16'hFFFF, "NX_MINUS1 width");
  expect_register(ADDRESS_NZ_MINUS1, 16'h007F, 16'hFFFF, "NZ_MINUS1 width");
  expect_register(ADDRESS_NY_MINUS1, 16'hFFFF, 16'hFFFF, "NY_MINUS1 width");

  // a write with fewer than 24 edges is lost, and edges after the 24th are ignored
  spi.edges = 16;
  write_register(ADDRESS_NX_MINUS1, 16'h0155);
  spi.edges = 24;
  expect_register(ADDRESS_NX_MINUS1, 16'h03FF, 16'hFFFF, "write with 16 edges");
  spi.edges = 31;
  write_register(ADDRESS_NX_MINUS1, 16'h00AA);
  spi.edges = 24;
  expect_register(ADDRESS_NX_MINUS1, 16'h00AA, 16'hFFFF, "write with 31 edges");
  write_register_checked(ADDRESS_NX_MINUS1, 16'h0123, 16'h00AA, "MISO in a write");
  write_register_checked(ADDRESS_ID, 16'h0000, CHIP_ID, "MISO in a write to ID");

  // chip select rises right after the last edge of each write
  spi.hold_ns = 0.5;
  configure(63, 5, 2);
  spi.hold_ns = 50.0;
  expect_register(ADDRESS_NX_MINUS1, 16'd63, 16'hFFFF, "write with the earliest chip select rise");
  expect_register(ADDRESS_NZ_MINUS1, 16'd5, 16'hFFFF, "write with the earliest chip select rise");
  expect_register(ADDRESS_NY_MINUS1, 16'd2, 16'hFFFF, "write with the earliest chip select rise");

  // a start and configuration writes during a frame
  make_scene(SCENE_KEYS, 63, 5, 2, {13, 14});
  spi.hold_ns = 0.5;
  write_register(ADDRESS_CONTROL, CONTROL_START);
  spi.hold_ns = 50.0;
  wait_status(FRAME_ACTIVE | TABLE_READY, FRAME_ACTIVE | TABLE_READY, 80000.0, "start");
  board.open_frame(63, 5, 2);
  send_scene(1);
  cycles(300);
  expect_register(ADDRESS_STATUS, FRAME_ACTIVE, FRAME_ACTIVE | START_REFUSED, "frame running");
  write_register(ADDRESS_CONTROL, CONTROL_START);
  configure(40, 2, 1);
  expect_register(ADDRESS_STATUS, FRAME_ACTIVE | START_REFUSED, FRAME_ACTIVE | START_REFUSED, "start during a frame");
  expect_register(ADDRESS_NX_MINUS1, 16'd40, 16'hFFFF, "NX_MINUS1 written during a frame");
  wait_frame_end(2.0e6);
  expect_register(ADDRESS_STATUS, START_REFUSED, START_REFUSED, "refusal flag is sticky");
  write_register(ADDRESS_CONTROL, CONTROL_CLEAR_STATUS);
  expect_register(ADDRESS_STATUS, 16'h0, STICKY_FLAGS | FRAME_ACTIVE, "CLEAR_STATUS");

  // samples with no frame are discarded
  read_register(ADDRESS_DISCARD_COUNT, discards);
  send_junk(25, 1);
  wait_source_empty(1.0e5);
  expect_discards(int'(discards) + 25, "samples with no frame");
  expect_register(ADDRESS_STATUS, DISCARDED, DISCARDED, "discard flag");

  // the new configuration, samples during the clear, and a start in mid-line
  read_register(ADDRESS_DISCARD_COUNT, discards);
  make_scene(SCENE_NOISE, 40, 2, 1, no_patterns);
  write_register(ADDRESS_CONTROL, CONTROL_START);
  send_junk(60, 0);
  wait_status(FRAME_ACTIVE | TABLE_READY, FRAME_ACTIVE | TABLE_READY, 80000.0, "start after configuration");
  wait_source_empty(1.0e5);
  send_junk(33, 0);
  board.open_frame(40, 2, 1);
  send_scene(0);
  wait_frame_end(2.0e6);
  expect_no_drop("start in mid-line");
  expect_discards(int'(discards) + 93, "samples before in_first");
  expect_samples(93 + scene.size(), "start in mid-line");

  // framing errors: in_first inside a line and missing at a line start
  write_register(ADDRESS_CONTROL, CONTROL_CLEAR_STATUS);
  read_register(ADDRESS_FRAMING_COUNT, value);
  make_scene(SCENE_SMOOTH, 15, 2, 2, no_patterns);
  start_frame(15, 2, 2);
  for (int i = 0; i < scene.size(); i++) begin
    bit first;
    first = i % 48 == 0;
    if (i == 21 || i == 143)
      first = 1'b1;
    if (i == 48)
      first = 1'b0;
    source.push(scene[i], first);
    board.push_sample(scene[i]);
  end
  read_register(ADDRESS_DISCARD_COUNT, discards);
  send_junk(7, 0);
  wait_frame_end(1.0e6);
  expect_register(ADDRESS_FRAMING_COUNT, value + 16'd3, 16'hFFFF, "framing errors counted");
  expect_register(ADDRESS_STATUS, FRAMING_ERROR, FRAMING_ERROR, "framing error flag");
  expect_discards(int'(discards) + 7, "samples after the last sample of a frame");
endtask

// input FIFO overflow: the receiver stops, the pipeline stalls, and later pairs are dropped
task automatic test_overflow();
  logic [15:0] dropped;
  longint taken;
  longint previous;
  int sent;
  int accepted;
  int chunk;
  logic [15:0] filler;

  write_register(ADDRESS_CONTROL, CONTROL_CLEAR_STATUS);
  make_scene(SCENE_NOISE, 255, 3, 0, no_patterns);
  start_frame(255, 3, 0);
  sink.mode = READY_LOW;

  // slowly, so that the pipeline has stopped long before the FIFO fills
  sent = 0;
  previous = -1;
  forever begin
    for (int i = 0; i < 24; i++) begin
      source.push(scene[sent + i], sent + i == 0);
      source.push_idle(9);
    end
    sent += 24;
    wait_source_empty(1.0e5);
    read_count(ADDRESS_SAMPLES_LOW, taken);
    if (taken == previous || sent > 600)
      break;
    previous = taken;
  end

  // then a burst at the full rate that cannot enter
  chunk = 120;
  for (int i = 0; i < chunk; i++)
    source.push(scene[sent + i], 1'b0);
  sent += chunk;
  wait_source_empty(1.0e5);
  read_register(ADDRESS_OVERFLOW_COUNT, dropped);
  expect_register(ADDRESS_STATUS, OVERFLOW, OVERFLOW, "overflow flag");
  if (dropped == 0 || dropped > chunk + 48)
    error($sformatf("overflow: %0d samples counted as dropped after a stall and a burst of %0d", dropped, chunk));
  accepted = sent - int'(dropped);
  note($sformatf("overflow: %0d sent, %0d taken before the stall, %0d dropped", sent, previous, dropped));

  // the frame goes on without the dropped samples, once the FIFO has drained
  for (int i = 0; i < accepted; i++)
    board.push_sample(scene[i]);
  sink.mode = READY_HIGH;
  cycles(1500);
  expect_register(ADDRESS_OVERFLOW_COUNT, dropped, 16'hFFFF, "no drop while the FIFO drains");
  for (int i = sent; i < scene.size(); i++) begin
    source.push(scene[i], 1'b0);
    board.push_sample(scene[i]);
  end
  for (int i = 0; i < int'(dropped); i++) begin
    filler = 16'($urandom);
    source.push(filler, 1'b0);
    board.push_sample(filler);
  end
  check_drops_early = 1'b0;
  wait_frame_end(1.0e6);
  check_drops_early = 1'b1;
  expect_register(ADDRESS_OVERFLOW_COUNT, dropped, 16'hFFFF, "no drop after the receiver restarts");
  expect_samples(scene.size(), "overflow frame");
endtask

// BIST_BUSY holds for the 20,480 accesses and a few guard cycles after the
// start acts, 6 to 8 cycles after the 24th SCLK edge. a read takes about 220
// cycles, so each run times one end of the window.
task automatic wait_bist_end(realtime start_edge, bit at_least, string what);
  logic [15:0] status;
  realtime read_at;
  logic [15:0] expected;
  string state;
  state = at_least ? "the run busy for all its accesses" : "the run ended";
  read_at = start_edge + (at_least ? 20480 : 20480 + 32) * period_ns;
  expected = at_least ? BIST_BUSY : BIST_DONE;
  if ($realtime < read_at)
    #(read_at - $realtime);
  else
    error($sformatf("%s: the bench reached the end of the BIST run too late to time it", what));
  read_status(status);
  if ((status & (BIST_BUSY | BIST_DONE)) !== expected)
    error($sformatf("%s: STATUS %04h at %0.0f cycles after the start, expected %s", what, status,
                    (spi.cs_fall - start_edge) / period_ns, state));
  wait_status(BIST_BUSY | BIST_DONE, BIST_DONE, 1.0e6, what);
endtask

// memory BIST: refused during traffic, a full run, and starts refused while it runs
task automatic test_bist();
  logic [15:0] discards;
  realtime start_edge;
  watchdog_ns = 3.0e6;

  make_scene(SCENE_KEYS, 127, 7, 1, {13, 14, 1});
  start_frame(127, 7, 1);
  send_scene(0);
  cycles(500);
  write_register(ADDRESS_CONTROL, CONTROL_BIST_START);
  expect_register(ADDRESS_STATUS, BIST_REFUSED | FRAME_ACTIVE, BIST_REFUSED | BIST_BUSY | FRAME_ACTIVE, "BIST start during a frame");
  wait_frame_end(2.0e6);
  expect_register(ADDRESS_BIST_FAIL, 16'h0, 16'hFFFF, "no BIST yet");

  // a full run, entered right after the frame
  write_register(ADDRESS_CONTROL, CONTROL_CLEAR_STATUS);
  read_register(ADDRESS_DISCARD_COUNT, discards);
  write_register(ADDRESS_CONTROL, CONTROL_BIST_START);
  start_edge = spi.last_edge;
  send_junk(50, 1);
  write_register(ADDRESS_CONTROL, CONTROL_START);
  write_register(ADDRESS_CONTROL, CONTROL_BIST_START);
  expect_register(ADDRESS_STATUS, BIST_BUSY | START_REFUSED | BIST_REFUSED,
                  BIST_BUSY | START_REFUSED | BIST_REFUSED | FRAME_ACTIVE | BIST_DONE, "starts while BIST runs");
  wait_bist_end(start_edge, 1'b1, "BIST run");
  expect_register(ADDRESS_STATUS, 16'h0, BIST_FAIL_ANY | FRAME_ACTIVE, "BIST pass");
  expect_register(ADDRESS_BIST_FAIL, 16'h0, 16'hFFFF, "BIST pass flags");
  expect_discards(int'(discards) + 50, "samples during BIST");

  // start and BIST start in one write: the frame starts, BIST is refused
  write_register(ADDRESS_CONTROL, CONTROL_CLEAR_STATUS);
  load_case("small");
  configure(scene_nx - 1, scene_nz - 1, scene_ny - 1);
  write_register(ADDRESS_CONTROL, CONTROL_START | CONTROL_BIST_START);
  expect_register(ADDRESS_STATUS, FRAME_ACTIVE | BIST_REFUSED, FRAME_ACTIVE | BIST_REFUSED | BIST_BUSY, "start with BIST start");
  wait_status(FRAME_ACTIVE | TABLE_READY, FRAME_ACTIVE | TABLE_READY, 80000.0, "start with BIST start");
  board.open_frame(scene_nx - 1, scene_nz - 1, scene_ny - 1);
  send_scene(0);
  wait_frame_end(1.0e6);

  // a soft reset while BIST runs: the run goes on, starts stay refused
  write_register(ADDRESS_CONTROL, CONTROL_BIST_START);
  start_edge = spi.last_edge;
  write_register(ADDRESS_CONTROL, CONTROL_SOFT_RESET);
  write_register(ADDRESS_CONTROL, CONTROL_START);
  expect_register(ADDRESS_STATUS, BIST_BUSY | START_REFUSED, BIST_BUSY | START_REFUSED | FRAME_ACTIVE, "start after a soft reset in BIST");
  wait_bist_end(start_edge, 1'b0, "BIST run across a soft reset");
  expect_register(ADDRESS_BIST_FAIL, 16'h0, 16'hFFFF, "BIST across a soft reset");

  // the tables work after BIST, and BIST runs again after a frame
  run_frame(SCENE_KEYS, 63, 5, 1, {13, 14, 2}, 0, "frame after BIST");
  write_register(ADDRESS_CONTROL, CONTROL_CLEAR_STATUS);
  write_register(ADDRESS_CONTROL, CONTROL_BIST_START);
  start_edge = spi.last_edge;
  expect_register(ADDRESS_STATUS, BIST_BUSY, BIST_BUSY | BIST_REFUSED, "BIST start after a frame");
  wait_bist_end(start_edge, 1'b0, "second BIST run");
  expect_register(ADDRESS_BIST_FAIL, 16'h0, 16'hFFFF, "second BIST pass flags");
  run_frame(SCENE_NOISE, 31, 3, 0, no_patterns, 0, "frame after the second BIST");
endtask

// random shapes, scenes, receivers and input rates
task automatic test_random();
  int kind;
  int nx_minus1;
  int nz_minus1;
  int ny_minus1;
  int spread;
  int patterns [$];
  watchdog_ns = 4.0e6;
  for (int frame = 0; frame < 4; frame++) begin
    kind = $urandom % 3;
    nx_minus1 = $urandom % 200;
    nz_minus1 = $urandom % 12;
    ny_minus1 = $urandom % 3;
    patterns = {};
    repeat (4)
      patterns.push_back($urandom % 15);
    sink.mode = ready_mode_t'($urandom % 6);
    if (sink.mode == READY_LOW)
      sink.mode = READY_HIGH;
    sink.percent = 25 + $urandom % 70;
    sink.burst_cycles = 60;
    spread = sink.mode == READY_HIGH ? $urandom % 3 : 16;
    // keys in one or two banks stall about every other sample, which the full input rate overruns
    foreach (patterns[i])
      if (kind == SCENE_KEYS && patterns[i] >= 9 && patterns[i] <= 12 && spread < 4)
        spread = 4;
    source.pause_percent = frame % 2 ? 3 : 0;
    run_frame(kind, nx_minus1, nz_minus1, ny_minus1, patterns, spread, $sformatf("random frame %0d kind %0d ready mode %0d", frame, kind, sink.mode));
  end
  sink.mode = READY_HIGH;
endtask

// conflict-free keys at the full input rate, ready high
task automatic test_latency();
  longint taken;
  longint busy;

  watchdog_ns = 1.0e6;
  run_frame(SCENE_KEYS, 255, 3, 0, {0}, 0, "latency");
  read_count(ADDRESS_SAMPLES_LOW, taken);
  read_count(ADDRESS_BUSY_LOW, busy);
  if (busy != taken)
    error($sformatf("latency: %0d busy cycles for %0d samples", busy, taken));
endtask
