module table_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        stall,
  input  logic        test_mode,

  input  logic        s3_table,
  input  logic [6:0]  s3_band,
  input  logic [7:0]  s3_key,
  input  logic [15:0] s5_sample,

  input  logic        clear_active,
  input  logic [10:0] clear_address,

  output logic [15:0] candidate_v0,
  output logic [15:0] candidate_v1,
  output logic        front_stall,
  output logic        write_buffer_empty,

  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [10:0] bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail
);

  // entry address {band, key}: bank key[2:0], word {band, key[7:4]}, half key[3]
  logic [14:0] s3_address;
  logic [10:0] s3_word;
  logic        read_issue;

  assign s3_address = {s3_band, s3_key};
  assign s3_word = clear_active ? clear_address : {s3_band, s3_key[7:4]};
  assign read_issue = s3_table && !stall;

  // stage 4 and 5 state
  logic            s4_table;
  logic [14:0]     s4_address;
  logic            s4_match_update;
  logic [3:0]      s4_match_slot;
  logic [7:0][1:0] s4_enable;
  logic            s5_table;
  logic [14:0]     s5_address;
  logic [3:0]      s5_match_slot;
  logic [31:0]     candidate;
  logic [31:0]     saved;
  logic [31:0]     stage5;
  logic            stalled;

  // write buffer
  logic [3:0]       slot_valid;
  logic [3:0][14:0] slot_address;
  logic [3:0][31:0] slot_value;
  logic [3:0]       insert_slot;
  logic [3:0]       drain;
  logic             full;
  logic [7:0]       bank_write;
  logic [7:0][10:0] bank_word;
  logic [7:0]       bank_half;
  logic [7:0][31:0] bank_value;
  logic [31:0]      update_value;
  logic             update_new;

  assign update_value = {stage5[15:0], s5_sample};
  assign update_new = s5_table && !(|s5_match_slot);
  assign front_stall = update_new && full;

  write_buffer u_write_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .soft_reset     (soft_reset),
    .stall          (stall),
    .test_mode      (test_mode),
    .update_valid   (s5_table),
    .update_address (s5_address),
    .update_value   (update_value),
    .update_match   (s5_match_slot),
    .read_valid     (s3_table),
    .read_bank      (s3_key[2:0]),
    .slot_valid     (slot_valid),
    .slot_address   (slot_address),
    .slot_value     (slot_value),
    .insert_slot    (insert_slot),
    .drain          (drain),
    .full           (full),
    .empty          (write_buffer_empty),
    .bank_write     (bank_write),
    .bank_word      (bank_word),
    .bank_half      (bank_half),
    .bank_value     (bank_value)
  );

  // stage 3: bypass flags for the buffer as it will stand in stage 4
  // a slot that matches lies in the bank being read, so it cannot drain now
  logic            match_stage4;
  logic            match_stage5;
  logic [3:0]      next_match;
  logic            use_bank;
  logic [7:0][1:0] next_enable;

  assign match_stage4 = s4_table && s3_address == s4_address;
  assign match_stage5 = s3_address == s5_address;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (update_new && insert_slot[k]) begin
        next_match[k] = s3_table && match_stage5;
      end else begin
        next_match[k] = s3_table && slot_valid[k] && slot_address[k] == s3_address;
      end
    end
  end

  assign use_bank = s3_table && !match_stage4 && !(|next_match);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      next_enable[j][0] = use_bank && s3_key[2:0] == 3'(j) && !s3_key[3];
      next_enable[j][1] = use_bank && s3_key[2:0] == 3'(j) && s3_key[3];
    end
  end

  // slot of the stage-5 update after this cycle
  logic [3:0] update_slot;

  assign update_slot = (|s5_match_slot) ? s5_match_slot : insert_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_table <= 1'b0;
      s4_address <= 15'd0;
      s4_match_update <= 1'b0;
      s4_match_slot <= 4'd0;
      s4_enable <= '0;
      s5_table <= 1'b0;
      s5_address <= 15'd0;
      s5_match_slot <= 4'd0;
    end else if (soft_reset) begin
      s4_table <= 1'b0;
      s4_match_update <= 1'b0;
      s4_match_slot <= 4'd0;
      s4_enable <= '0;
      s5_table <= 1'b0;
      s5_match_slot <= 4'd0;
    end else if (stall) begin
      // held samples lose the slots that drain meanwhile
      s4_match_slot <= s4_match_slot & ~drain;
      s5_match_slot <= s5_match_slot & ~drain;
    end else begin
      s4_table <= s3_table;
      s4_address <= s3_address;
      s4_match_update <= s3_table && match_stage4;
      s4_match_slot <= next_match;
      s4_enable <= next_enable;
      s5_table <= s4_table;
      s5_address <= s4_address;
      if (s4_match_update) begin
        s5_match_slot <= s5_table ? update_slot : 4'd0;
      end else begin
        s5_match_slot <= s4_match_slot & ~drain;
      end
    end
  end

  // banks with the half select beside each
  logic [7:0][31:0] bank_candidate;

  for (genvar j = 0; j < 8; j++) begin : u_bank
    logic        read_here;
    logic [10:0] address;
    logic [63:0] write_data;
    logic [63:0] mask;
    logic [63:0] read_data;
    logic        even;
    logic        odd;

    assign read_here = read_issue && s3_key[2:0] == 3'(j);

    // the buffer is empty during the clear, so its write data is zero then
    always_comb begin
      address = (read_here || clear_active) ? s3_word : bank_word[j];
      for (int i = 0; i < 32; i++) begin
        write_data[2 * i] = bank_value[j][i];
        write_data[2 * i + 1] = bank_value[j][i];
        mask[2 * i] = clear_active || !bank_half[j];
        mask[2 * i + 1] = clear_active || bank_half[j];
      end
    end

    sram_2048x64 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .men         (clear_active || read_here || bank_write[j]),
      .wen         (clear_active || bank_write[j]),
      .ren         (read_here),
      .addr        (address),
      .din         (write_data),
      .bm          (mask),
      .dout        (read_data),
      .bist_mode   (bist_mode),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[j])
    );

    assign even = s4_enable[j][0] && !stalled;
    assign odd = s4_enable[j][1] && !stalled;

    always_comb begin
      for (int i = 0; i < 32; i++) begin
        bank_candidate[j][i] = (read_data[2 * i] && even) || (read_data[2 * i + 1] && odd);
      end
    end
  end

  // stage 4: bank mux and bypass into the candidate registers (loop 1)
  // the candidate registers load in every cycle, so that no hold mux sits
  // behind the bank mux; after a stall they take their own value, which holds
  // the candidates of the first stalled cycle, because the buffer may drain
  // the entry meanwhile, and stage 5 sees saved while it is held
  logic [31:0] buffer_candidate;
  logic [31:0] bypass;
  logic [31:0] fresh;

  always_comb begin
    buffer_candidate = 32'd0;
    for (int k = 0; k < 4; k++) begin
      buffer_candidate = buffer_candidate | (slot_value[k] & {32{s4_match_slot[k]}});
    end
    if (stalled) begin
      bypass = candidate;
    end else if (s4_match_update) begin
      bypass = update_value;
    end else begin
      bypass = buffer_candidate;
    end
    fresh = bypass;
    for (int j = 0; j < 8; j++) begin
      fresh = fresh | bank_candidate[j];
    end
  end

  assign stage5 = stalled ? saved : candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= 32'd0;
      saved <= 32'd0;
      stalled <= 1'b0;
    end else begin
      candidate <= fresh;
      saved <= stage5;
      stalled <= stall;
    end
  end

  assign candidate_v0 = stage5[15:0];
  assign candidate_v1 = stage5[31:16];

endmodule
