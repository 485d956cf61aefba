`timescale 1ns/1ps

module latency_monitor #(
  parameter int LIMIT_CYCLES = 16,
  parameter int PHASE_BINS = 16,
  parameter int MAX_CYCLES = 64,
  parameter real HALF_PERIOD_NS = 12.5
) (
  input logic        clk,
  input logic        core_rst_n,
  input logic        in_clk,
  input logic        in_rst_n,
  input logic        in_valid,
  input logic [15:0] in_data,
  input logic        test_mode,
  input logic        stall,
  input logic        soft_reset,
  input logic        fifo_pop,
  input logic [15:0] fifo_data,
  input logic        discard_pulse,
  input logic        s8_valid,
  input logic        s8_end,
  input logic [15:0] s8_sample
);

  typedef struct {
    logic [15:0] data;
    bit          falling;
    realtime     time_ns;
    longint      edge_count;
    int          phase_bin;
    bit          contended;
    bit          stretched;
  } sample_t;

  // captured and not yet popped, then popped and not yet classed
  sample_t fifo_queue [$];
  sample_t pipe_queue [$];

  longint  clk_edges = 0;
  realtime clk_rise = 0;
  real     period_ns = 0;

  // figures
  longint classed = 0;
  longint checked = 0;
  longint contended = 0;
  longint stretched = 0;
  longint lost = 0;
  longint discarded = 0;
  longint unmatched = 0;
  longint over_limit = 0;
  int     worst_cycles = 0;
  real    worst_ns = 0;
  longint histogram [MAX_CYCLES + 1];
  longint bin_samples [2][PHASE_BINS];
  int     bin_worst [2][PHASE_BINS];
  longint bin_histogram [2][PHASE_BINS][MAX_CYCLES + 1];

  bit     active;
  bit     strict = 1'b0;
  longint min_checked = 0;

  assign active = core_rst_n === 1'b1 && in_rst_n === 1'b1 && test_mode === 1'b0;

  initial begin
    strict = $test$plusargs("latency_strict");
    void'($value$plusargs("latency_min_samples=%d", min_checked));
  end

  // capture edges
  // in_valid is launched 2 to 5 ns after each in_clk edge, so the value read
  // at an edge is the one that edge captures
  realtime in_edge = 0;

  task automatic capture(bit falling);
    sample_t entry;
    realtime previous_edge = in_edge;
    in_edge = $realtime;
    // a rising sample is written at the next falling edge, so a stretched or
    // stopped in_clk adds its pause to that sample's latency
    if (falling && fifo_queue.size() > 0 && !fifo_queue[$].falling && fifo_queue[$].time_ns == previous_edge
        && $realtime - previous_edge > HALF_PERIOD_NS * 1.01)
      fifo_queue[$].stretched = 1'b1;
    if (!active || in_valid !== 1'b1)
      return;
    entry.data = in_data;
    entry.falling = falling;
    entry.time_ns = $realtime;
    entry.edge_count = clk_edges;
    entry.phase_bin = period_ns > 0 ? int'($floor(($realtime - clk_rise) / period_ns * PHASE_BINS)) % PHASE_BINS : 0;
    entry.contended = fifo_queue.size() > 0 && fifo_queue[$].contended;
    entry.stretched = 1'b0;
    fifo_queue.push_back(entry);
    if (fifo_queue.size() > 256)
      void'(fifo_queue.pop_front());
  endtask

  always @(posedge in_clk)
    capture(1'b0);

  always @(negedge in_clk)
    capture(1'b1);

  // core edges
  // the pipeline's registers take their inputs at this edge, so the values
  // read here are the ones the edge loads
  always @(posedge clk) begin
    if (clk_rise > 0)
      period_ns = $realtime - clk_rise;
    clk_rise = $realtime;
    clk_edges++;

    if (!active) begin
      fifo_queue = {};
      pipe_queue = {};
    end else begin
      if (stall === 1'b1 || soft_reset === 1'b1) begin
        foreach (fifo_queue[i])
          fifo_queue[i].contended = 1'b1;
        foreach (pipe_queue[i])
          pipe_queue[i].contended = 1'b1;
      end
      if (soft_reset === 1'b1)
        pipe_queue = {};
      else begin
        if (stall !== 1'b1 && s8_valid === 1'b1 && s8_end !== 1'b1)
          classify();
        if (fifo_pop === 1'b1)
          pop();
      end
    end
  end

  // the fifo head leaves: samples ahead of it were dropped on overflow or flushed
  task automatic pop();
    int found = -1;
    foreach (fifo_queue[i])
      if (found < 0 && fifo_queue[i].data == fifo_data)
        found = i;
    if (found < 0) begin
      unmatched++;
      if (strict)
        $error("LATENCY ERROR %0t ns: fifo head %h was never captured", $realtime, fifo_data);
      return;
    end
    repeat (found) begin
      void'(fifo_queue.pop_front());
      lost++;
    end
    if (discard_pulse === 1'b1) begin
      void'(fifo_queue.pop_front());
      discarded++;
    end else
      pipe_queue.push_back(fifo_queue.pop_front());
  endtask

  // the residual class is registered at this edge
  task automatic classify();
    sample_t entry;
    int cycles;
    real elapsed_ns;
    if (pipe_queue.size() == 0 || pipe_queue[0].data != s8_sample) begin
      unmatched++;
      if (strict)
        $error("LATENCY ERROR %0t ns: sample %h reached the residual stage out of order", $realtime, s8_sample);
      if (pipe_queue.size() > 0)
        void'(pipe_queue.pop_front());
      return;
    end
    entry = pipe_queue.pop_front();
    classed++;
    if (entry.contended) begin
      contended++;
      if (strict)
        $error("LATENCY ERROR %0t ns: sample %h met a stall in a run that must have none", $realtime, entry.data);
      return;
    end
    if (entry.stretched) begin
      stretched++;
      if (strict)
        $error("LATENCY ERROR %0t ns: sample %h waited on a stretched in_clk in a run that must have none", $realtime, entry.data);
      return;
    end

    cycles = int'(clk_edges - entry.edge_count);
    elapsed_ns = $realtime - entry.time_ns;
    checked++;
    if (cycles > MAX_CYCLES)
      cycles = MAX_CYCLES;
    histogram[cycles]++;
    bin_samples[entry.falling][entry.phase_bin]++;
    bin_histogram[entry.falling][entry.phase_bin][cycles]++;
    if (cycles > bin_worst[entry.falling][entry.phase_bin])
      bin_worst[entry.falling][entry.phase_bin] = cycles;
    if (cycles > worst_cycles)
      worst_cycles = cycles;
    if (elapsed_ns > worst_ns)
      worst_ns = elapsed_ns;

    assert (cycles <= LIMIT_CYCLES)
    else begin
      over_limit++;
      $error("LATENCY ERROR %0t ns: sample %h from the %s in_clk edge at %0.3f ns took %0d core cycles (%0.3f ns) to its residual class, over %0d",
             $realtime, entry.data, entry.falling ? "falling" : "rising", entry.time_ns, cycles, elapsed_ns, LIMIT_CYCLES);
    end
  endtask

  function automatic int most_common(longint counts [MAX_CYCLES + 1]);
    int best = 0;
    for (int i = 0; i <= MAX_CYCLES; i++)
      if (counts[i] > counts[best])
        best = i;
    return best;
  endfunction

  final begin
    // bin, offset of the capture edge after the last clk edge, then samples,
    // typical and worst cycles for the rising and the falling edge
    for (int bin = 0; bin < PHASE_BINS; bin++)
      $display("LATENCY bin %2d %6.3f ns rising %6d %3d %3d falling %6d %3d %3d", bin, bin * period_ns / PHASE_BINS,
               bin_samples[0][bin], most_common(bin_histogram[0][bin]), bin_worst[0][bin],
               bin_samples[1][bin], most_common(bin_histogram[1][bin]), bin_worst[1][bin]);
    $display("LATENCY %0d classed, %0d checked, %0d contended, %0d after a stretched in_clk, %0d dropped, %0d discarded, %0d unmatched",
             classed, checked, contended, stretched, lost, discarded, unmatched);
    $display("LATENCY worst %0d cycles (%0.3f ns), typical %0d cycles, limit %0d", worst_cycles, worst_ns,
             most_common(histogram), LIMIT_CYCLES);
    if (checked < min_checked)
      $error("LATENCY ERROR: %0d samples checked, fewer than %0d", checked, min_checked);
    if (over_limit > 0 || checked < min_checked || (strict && (contended > 0 || stretched > 0 || unmatched > 0)))
      $display("LATENCY FAIL %0d samples over %0d core cycles, %0d of at least %0d checked", over_limit, LIMIT_CYCLES,
               checked, min_checked);
    else
      $display("LATENCY PASS");
  end

endmodule

bind cuanza_core latency_monitor u_latency (
  .clk(clk),
  .core_rst_n(core_rst_n),
  .in_clk(in_clk),
  .in_rst_n(in_rst_n),
  .in_valid(in_valid),
  .in_data(in_data),
  .test_mode(test_mode),
  .stall(stall),
  .soft_reset(soft_reset),
  .fifo_pop(fifo_pop),
  .fifo_data(fifo_data),
  .discard_pulse(discard_pulse),
  .s8_valid(s8_valid),
  .s8_end(s8_end),
  .s8_sample(s8_sample)
);
