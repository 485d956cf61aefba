module write_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             soft_reset,
  input  logic             stall,
  input  logic             test_mode,

  input  logic             update_valid,
  input  logic [14:0]      update_address,
  input  logic [31:0]      update_value,
  input  logic [3:0]       update_match,

  input  logic             read_valid,
  input  logic [2:0]       read_bank,

  output logic [3:0]       slot_valid,
  output logic [3:0][14:0] slot_address,
  output logic [3:0][31:0] slot_value,
  output logic [3:0]       insert_slot,
  output logic [3:0]       drain,
  output logic             full,
  output logic             empty,

  output logic [7:0]       bank_write,
  output logic [7:0][10:0] bank_word,
  output logic [7:0]       bank_half,
  output logic [7:0][31:0] bank_value
);

  // order bit of each pair i < j: slot i entered before slot j
  logic [5:0]      order;
  logic [3:0][3:0] older;

  for (genvar i = 0; i < 4; i++) begin : u_older
    for (genvar j = 0; j < 4; j++) begin : u_column
      if (i < j) begin : u_upper
        assign older[i][j] = order[i == 0 ? j - 1 : i == 1 ? j + 1 : 5];
      end else if (i > j) begin : u_lower
        assign older[i][j] = !order[j == 0 ? i - 1 : j == 1 ? i + 1 : 5];
      end else begin : u_diagonal
        assign older[i][j] = 1'b0;
      end
    end
  end

  assign full = &slot_valid;
  assign empty = !(|slot_valid);

  // lowest free slot
  always_comb begin
    insert_slot = 4'd0;
    for (int k = 3; k >= 0; k--) begin
      if (!slot_valid[k]) begin
        insert_slot = 4'd0;
        insert_slot[k] = 1'b1;
      end
    end
  end

  // oldest entry of each bank, and the banks that stage 3 leaves free
  logic [3:0] oldest;
  logic [3:0] blocked;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      oldest[k] = slot_valid[k];
      for (int m = 0; m < 4; m++) begin
        if (m != k && slot_valid[m] && slot_address[m][2:0] == slot_address[k][2:0]
            && older[m][k]) begin
          oldest[k] = 1'b0;
        end
      end
      blocked[k] = read_valid && !stall && read_bank == slot_address[k][2:0];
    end
  end

  assign drain = oldest & ~blocked;

  // write port of each bank
  // the data select takes the oldest entry whether or not the bank is read,
  // which keeps the stall off the path to the bank pins
  logic [7:0][1:0] bank_slot;
  logic [7:0]      bank_blocked;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      bank_write[j] = 1'b0;
      bank_slot[j] = 2'd0;
      for (int k = 0; k < 4; k++) begin
        if (oldest[k] && slot_address[k][2:0] == 3'(j)) begin
          bank_write[j] = 1'b1;
          bank_slot[j] = bank_slot[j] | 2'(k);
        end
      end
      bank_word[j] = {slot_address[bank_slot[j]][14:8], slot_address[bank_slot[j]][7:4]};
      bank_half[j] = slot_address[bank_slot[j]][3];
      bank_value[j] = slot_value[bank_slot[j]];
      bank_blocked[j] = read_valid && !stall && read_bank == 3'(j);
      bank_write[j] = bank_write[j] && !bank_blocked[j];
    end
  end

  // slots
  logic       new_entry;
  logic [3:0] insert;
  logic [3:0] merge;

  assign new_entry = update_valid && !stall && !(|update_match);
  assign insert = new_entry ? insert_slot : 4'd0;
  assign merge = (update_valid && !stall) ? update_match : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
    end else if (soft_reset) begin
      slot_valid <= 4'd0;
    end else begin
      // a merge into a draining entry keeps it, since the bank receives the older value
      slot_valid <= insert | merge | (slot_valid & ~drain);
    end
  end

  // a merge rewrites the address with its own value, so one clock gate serves
  // each slot; a slot that empties is set to zero, so that the bank write data
  // is zero during the table clear
  for (genvar k = 0; k < 4; k++) begin : u_slot
    logic        gated_clk;
    logic        load;
    logic [14:0] address;
    logic [31:0] value;

    assign load = insert[k] || merge[k];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load || drain[k] || soft_reset),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= 15'd0;
        value <= 32'd0;
      end else if (load && !soft_reset) begin
        address <= update_address;
        value <= update_value;
      end else begin
        value <= 32'd0;
      end
    end

    assign slot_address[k] = address;
    assign slot_value[k] = value;
  end

  // age order
  for (genvar i = 0; i < 4; i++) begin : u_order
    for (genvar j = i + 1; j < 4; j++) begin : u_pair
      logic first;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          first <= 1'b0;
        end else if (insert[j]) begin
          first <= 1'b1;
        end else if (insert[i]) begin
          first <= 1'b0;
        end
      end

      assign order[i == 0 ? j - 1 : i == 1 ? j + 1 : 5] = first;
    end
  end

endmodule
