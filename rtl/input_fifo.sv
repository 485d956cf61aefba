module input_fifo (
  input  logic        in_clk,
  input  logic        in_rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        test_mode,
  output logic        fifo_valid,
  output logic [15:0] fifo_data,
  output logic        fifo_first,
  input  logic        fifo_pop,
  output logic        overflow_pulse
);

  localparam int unsigned ENTRIES = 16;

  // entry layout: second half (falling edge) above the first half (rising edge)
  localparam int unsigned FIRST_VALID = 17;
  localparam int unsigned FIRST_FIRST = 16;
  localparam int unsigned SECOND_VALID = 35;
  localparam int unsigned SECOND_FIRST = 34;

  function automatic logic [4:0] binary_to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [2:0] count_to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] gray_to_count(input logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  // falling edge clock
  // the pair is written by flops on the inverted in_clk. in test mode the
  // inverter is bypassed so that every flop of the unit shifts on the rising
  // edge of the scan clock.
  logic in_clk_inverted;
  logic write_clk;

  clock_inverter u_invert (
    .clk(in_clk),
    .clk_out(in_clk_inverted)
  );

  clock_mux u_write_clock (
    .clk0(in_clk_inverted),
    .clk1(in_clk),
    .select(test_mode),
    .clk_out(write_clk)
  );

  // rising edge capture
  logic        rise_valid;
  logic        rise_first;
  logic [15:0] rise_data;

  always_ff @(posedge in_clk or negedge in_rst_n) begin
    if (!in_rst_n) begin
      rise_valid <= 1'b0;
      rise_first <= 1'b0;
      rise_data <= '0;
    end else begin
      rise_valid <= in_valid;
      rise_first <= in_first;
      rise_data <= in_data;
    end
  end

  // read pointer into the write domain
  logic [4:0] read_gray;
  logic [4:0] read_gray_synced;

  for (genvar i = 0; i < 5; i++) begin : u_read_sync
    synchronizer u_sync (
      .clk(write_clk),
      .rst_n(in_rst_n),
      .d(read_gray[i]),
      .q(read_gray_synced[i])
    );
  end

  // write pointer
  logic [4:0] write_gray;
  logic [4:0] write_binary;
  logic [4:0] write_next;
  logic       full;
  logic       pair_valid;
  logic       write_enable;
  logic       pair_dropped;

  assign write_binary = gray_to_binary(write_gray);
  assign write_next = write_binary + 5'd1;
  assign full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign pair_valid = rise_valid | in_valid;
  assign write_enable = pair_valid & ~full;
  assign pair_dropped = pair_valid & full;

  always_ff @(posedge write_clk or negedge in_rst_n) begin
    if (!in_rst_n) begin
      write_gray <= '0;
    end else if (write_enable) begin
      write_gray <= binary_to_gray(write_next);
    end
  end

  // entry storage, one clock gate per entry
  logic [ENTRIES-1:0][35:0] entry;

  for (genvar i = 0; i < ENTRIES; i++) begin : u_entry
    logic        entry_clk;
    logic [35:0] stored;

    clock_gate u_gate (
      .clk(write_clk),
      .enable(write_enable & (write_binary[3:0] == 4'(i))),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge in_rst_n) begin
      if (!in_rst_n) begin
        stored <= '0;
      end else begin
        stored <= {in_valid, in_first, in_data, rise_valid, rise_first, rise_data};
      end
    end

    assign entry[i] = stored;
  end

  // overflow counts
  // dropped rising and falling samples are counted apart, so that each Gray
  // counter moves by at most one step per in_clk cycle.
  logic [2:0] rise_drop_gray;
  logic [2:0] fall_drop_gray;

  always_ff @(posedge write_clk or negedge in_rst_n) begin
    if (!in_rst_n) begin
      rise_drop_gray <= '0;
    end else if (pair_dropped & rise_valid) begin
      rise_drop_gray <= count_to_gray(gray_to_count(rise_drop_gray) + 3'd1);
    end
  end

  always_ff @(posedge write_clk or negedge in_rst_n) begin
    if (!in_rst_n) begin
      fall_drop_gray <= '0;
    end else if (pair_dropped & in_valid) begin
      fall_drop_gray <= count_to_gray(gray_to_count(fall_drop_gray) + 3'd1);
    end
  end

  // write pointer into the read domain
  logic [4:0] write_gray_synced;

  for (genvar i = 0; i < 5; i++) begin : u_write_sync
    synchronizer u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(write_gray[i]),
      .q(write_gray_synced[i])
    );
  end

  // read side
  logic [4:0]  read_binary;
  logic [4:0]  read_next;
  logic        read_half;
  logic        flushing;
  logic [4:0]  flush_target;
  logic [35:0] head_entry;
  logic        empty;
  logic        head_load;
  logic        take;
  logic        take_second;
  logic        advance;
  logic [16:0] sample;

  assign read_binary = gray_to_binary(read_gray);
  assign read_next = read_binary + 5'd1;
  assign head_entry = entry[read_binary[3:0]];
  assign empty = read_gray == write_gray_synced;
  assign head_load = ~fifo_valid | fifo_pop;
  assign take = head_load & ~empty & ~flushing;
  assign take_second = read_half | ~head_entry[FIRST_VALID];
  assign advance = take_second | ~head_entry[SECOND_VALID];
  assign sample = take_second ? head_entry[SECOND_FIRST:18] : head_entry[FIRST_FIRST:0];

  // soft reset
  // the read pointer walks to the write pointer seen at the soft reset one
  // entry a cycle, so its Gray code never moves by more than one bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      flush_target <= '0;
    end else if (soft_reset) begin
      flushing <= 1'b1;
      flush_target <= write_gray_synced;
    end else if (flushing & (read_gray == flush_target)) begin
      flushing <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gray <= '0;
      read_half <= 1'b0;
    end else if (soft_reset | flushing) begin
      read_half <= 1'b0;
      if (~soft_reset & (read_gray != flush_target)) begin
        read_gray <= binary_to_gray(read_next);
      end
    end else if (take) begin
      if (advance) begin
        read_gray <= binary_to_gray(read_next);
        read_half <= 1'b0;
      end else begin
        read_half <= 1'b1;
      end
    end
  end

  // head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_valid <= 1'b0;
      fifo_first <= 1'b0;
      fifo_data <= '0;
    end else if (soft_reset) begin
      fifo_valid <= 1'b0;
    end else if (take) begin
      fifo_valid <= 1'b1;
      fifo_first <= sample[16];
      fifo_data <= sample[15:0];
    end else if (head_load) begin
      fifo_valid <= 1'b0;
    end
  end

  // overflow pulses
  // at most one dropped sample a half in_clk cycle reaches the core, which is
  // slower than one pulse a cycle, so the pending count stays small.
  logic [2:0] rise_drop_synced;
  logic [2:0] fall_drop_synced;
  logic [2:0] rise_drop_seen;
  logic [2:0] fall_drop_seen;
  logic [2:0] rise_drop_new;
  logic [2:0] fall_drop_new;
  logic [3:0] pending;
  logic       emit;

  for (genvar i = 0; i < 3; i++) begin : u_drop_sync
    synchronizer u_rise_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(rise_drop_gray[i]),
      .q(rise_drop_synced[i])
    );

    synchronizer u_fall_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(fall_drop_gray[i]),
      .q(fall_drop_synced[i])
    );
  end

  assign rise_drop_new = gray_to_count(rise_drop_synced) - rise_drop_seen;
  assign fall_drop_new = gray_to_count(fall_drop_synced) - fall_drop_seen;
  assign emit = pending != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_drop_seen <= '0;
      fall_drop_seen <= '0;
      pending <= '0;
      overflow_pulse <= 1'b0;
    end else begin
      rise_drop_seen <= gray_to_count(rise_drop_synced);
      fall_drop_seen <= gray_to_count(fall_drop_synced);
      if (soft_reset) begin
        pending <= '0;
      end else begin
        pending <= pending + {1'b0, rise_drop_new} + {1'b0, fall_drop_new} - {3'd0, emit};
      end
      overflow_pulse <= emit & ~soft_reset;
    end
  end

endmodule
