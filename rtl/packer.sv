module packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        stall,
  input  logic        frame_start,

  input  logic        s12_valid,
  input  logic        s12_flush,
  input  logic [40:0] s12_low,
  input  logic [3:0]  s12_shift,
  input  logic [4:0]  s12_raw_length,

  input  logic        fifo_space,
  output logic        push,
  output logic [23:0] push_data,

  output logic        back_stall,
  output logic        frame_done
);

  localparam int BUFFER_BITS = 80;
  localparam int CHUNK_BITS = 28;
  localparam int PENDING_BITS = 34;
  // a stage that is not stalled finds fewer bits than this, so one more chunk always fits
  localparam logic [6:0] STALL_LEVEL = 7'(BUFFER_BITS - CHUNK_BITS + 1);

  // stage 12: chunk of n + t bits below its carry, left aligned
  logic [28:0] aligned;
  logic [4:0]  chunk_length;
  logic [27:0] chunk_mask;
  logic [27:0] chunk_field;

  assign aligned = 29'((s12_low << (5'd16 - s12_raw_length)) >> 12);
  assign chunk_length = s12_flush ? 5'd24 : s12_raw_length + {1'b0, s12_shift};
  assign chunk_mask = ~(28'hFFFFFFF >> chunk_length);
  assign chunk_field = s12_flush ? {s12_low[23:0], 4'd0} : aligned[27:0] & chunk_mask;

  logic        s13_valid;
  logic        s13_last;
  logic        s13_carry;
  logic [27:0] s13_field;
  logic [4:0]  s13_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s13_valid <= 1'b0;
      s13_last <= 1'b0;
      s13_carry <= 1'b0;
      s13_field <= 28'd0;
      s13_length <= 5'd0;
    end else if (soft_reset) begin
      s13_valid <= 1'b0;
      s13_last <= 1'b0;
    end else if (!stall) begin
      s13_valid <= s12_valid || s12_flush;
      s13_last <= s12_flush;
      s13_carry <= !s12_flush && aligned[28];
      s13_field <= chunk_field;
      s13_length <= chunk_length;
    end
  end

  // stage 13 state
  // the bit buffer is left aligned and zero below its level
  logic [BUFFER_BITS-1:0]  buffer;
  logic [6:0]              level;
  logic                    finishing;
  logic [23:0]             cache;
  logic                    cache_valid;
  logic [PENDING_BITS-1:0] pending;
  logic                    pending_zero;
  logic                    frame_end;

  // carry into the buffered bits
  logic                 accept;
  logic                 carry;
  logic [BUFFER_BITS:0] carry_position;
  logic [BUFFER_BITS:0] carried;
  logic                 carry_out;

  assign accept = s13_valid && !stall;
  assign carry = accept && s13_carry;
  assign carry_position = (BUFFER_BITS + 1)'(1) << (7'(BUFFER_BITS) - level);
  assign carried = {1'b0, buffer} + (carry ? carry_position : '0);
  assign carry_out = carried[BUFFER_BITS];

  // word out of the buffer, zero padded at the end of a frame
  logic        full_word;
  logic        last_word;
  logic        take;
  logic [23:0] word;
  logic        word_ones;
  logic [6:0]  level_taken;
  logic        segment_room;

  assign full_word = level >= 7'd24;
  assign last_word = finishing && level != 7'd0 && !full_word;
  assign take = (full_word || last_word) && segment_room;
  assign word = carried[BUFFER_BITS-1 -: 24];
  assign word_ones = &word;
  assign level_taken = !take ? level : full_word ? level - 7'd24 : 7'd0;

  // append the chunk
  logic [BUFFER_BITS-1:0] remaining;
  logic [BUFFER_BITS-1:0] placed;
  logic [6:0]             level_next;

  assign remaining = take ? {carried[BUFFER_BITS-25:0], 24'd0} : carried[BUFFER_BITS-1:0];
  assign placed = {s13_field, (BUFFER_BITS - CHUNK_BITS)'(0)} >> level_taken;
  assign level_next = level_taken + (accept ? {2'd0, s13_length} : 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      level <= 7'd0;
      finishing <= 1'b0;
      back_stall <= 1'b0;
    end else if (soft_reset || frame_start) begin
      buffer <= '0;
      level <= 7'd0;
      finishing <= 1'b0;
      back_stall <= 1'b0;
    end else begin
      buffer <= accept ? remaining | placed : remaining;
      level <= level_next;
      back_stall <= level_next >= STALL_LEVEL;
      if (accept && s13_last) begin
        finishing <= 1'b1;
      end else if (frame_end) begin
        finishing <= 1'b0;
      end
    end
  end

  // carry resolution
  // The cache holds the last word that a carry can still reach. It is followed by
  // pending words of all ones, which turn to zeros when a carry passes through them.
  // A resolved cache and its pending count leave as one segment, so that a long run
  // costs a single queue entry and the buffer keeps taking words while it is sent.
  logic [23:0] cache_carried;
  logic        zero_carried;
  logic        release_cache;
  logic        final_release;
  logic        segment_write;

  assign cache_carried = cache + {23'd0, carry_out};
  assign zero_carried = pending_zero || carry_out;
  assign release_cache = take && cache_valid && (!word_ones || zero_carried);
  assign final_release = finishing && level == 7'd0 && cache_valid && segment_room;
  assign segment_write = release_cache || final_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache <= 24'd0;
      cache_valid <= 1'b0;
      pending <= '0;
      pending_zero <= 1'b0;
    end else if (soft_reset || frame_start) begin
      cache <= 24'd0;
      cache_valid <= 1'b0;
      pending <= '0;
      pending_zero <= 1'b0;
    end else begin
      if (segment_write) begin
        cache <= word;
        cache_valid <= !final_release;
        pending <= '0;
        pending_zero <= 1'b0;
      end else if (take && cache_valid) begin
        cache <= cache_carried;
        pending <= pending + 1'b1;
        pending_zero <= zero_carried;
      end else if (take) begin
        cache <= word;
        cache_valid <= 1'b1;
      end else begin
        cache <= cache_carried;
        pending_zero <= zero_carried;
      end
    end
  end

  // segment queue
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_BITS = $clog2(SEGMENTS);

  logic [23:0]             segment_word [SEGMENTS];
  logic [PENDING_BITS-1:0] segment_count [SEGMENTS];
  logic                    segment_zero [SEGMENTS];
  logic [SEGMENT_BITS-1:0] segment_write_pointer;
  logic [SEGMENT_BITS-1:0] segment_read_pointer;
  logic [SEGMENT_BITS:0]   segments;

  // words out: the head segment's word, then its fill words
  logic                    filling;
  logic [PENDING_BITS-1:0] fill_left;
  logic                    fill_zero;
  logic                    word_push;
  logic                    fill_push;

  assign word_push = !filling && segments != '0 && fifo_space;
  assign fill_push = filling && fifo_space;
  assign segment_room = segments != (SEGMENT_BITS + 1)'(SEGMENTS) || word_push;
  assign push = word_push || fill_push;
  assign push_data = filling ? {24{!fill_zero}} : segment_word[segment_read_pointer];
  assign frame_end = finishing && level == 7'd0 && !cache_valid && segments == '0 && !filling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SEGMENTS; i++) begin
        segment_word[i] <= 24'd0;
        segment_count[i] <= '0;
        segment_zero[i] <= 1'b0;
      end
    end else if (segment_write) begin
      segment_word[segment_write_pointer] <= cache_carried;
      segment_count[segment_write_pointer] <= pending;
      segment_zero[segment_write_pointer] <= zero_carried;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_write_pointer <= '0;
      segment_read_pointer <= '0;
      segments <= '0;
      filling <= 1'b0;
      fill_left <= '0;
      fill_zero <= 1'b0;
      frame_done <= 1'b0;
    end else if (soft_reset || frame_start) begin
      segment_write_pointer <= '0;
      segment_read_pointer <= '0;
      segments <= '0;
      filling <= 1'b0;
      fill_left <= '0;
      fill_zero <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= frame_end;
      if (segment_write) begin
        segment_write_pointer <= segment_write_pointer + 1'b1;
      end
      if (word_push) begin
        segment_read_pointer <= segment_read_pointer + 1'b1;
      end
      segments <= segments + (SEGMENT_BITS + 1)'(segment_write) - (SEGMENT_BITS + 1)'(word_push);
      if (word_push) begin
        filling <= segment_count[segment_read_pointer] != '0;
        fill_left <= segment_count[segment_read_pointer];
        fill_zero <= segment_zero[segment_read_pointer];
      end
      if (fill_push) begin
        fill_left <= fill_left - 1'b1;
        filling <= fill_left != PENDING_BITS'(1);
      end
    end
  end

endmodule
