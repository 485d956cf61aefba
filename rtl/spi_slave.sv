module spi_slave (
  input  logic              spi_clock,
  input  logic              spi_rst_n,
  input  logic              hold_rst_n,
  input  logic              test_mode,
  input  logic              spi_mosi,
  output logic              spi_miso,
  input  logic [16:0][15:0] register_words,
  output logic              write_toggle,
  output logic [6:0]        write_address,
  output logic [15:0]       write_data
);

  localparam logic [6:0] SAMPLES_LOW = 7'h0D;
  localparam logic [6:0] SAMPLES_HIGH = 7'h0E;
  localparam logic [6:0] BUSY_LOW = 7'h0F;
  localparam logic [6:0] BUSY_HIGH = 7'h10;

  // shift register
  logic [22:0] shift;
  logic [4:0]  bit_count;
  logic [15:0] read_shift;
  logic [15:0] read_word;
  logic [6:0]  read_address;
  logic        address_done;
  logic        transfer_done;

  assign read_address = {shift[5:0], spi_mosi};
  assign address_done = bit_count == 5'd7;
  assign transfer_done = bit_count == 5'd23;

  always_ff @(posedge spi_clock or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      shift <= '0;
      bit_count <= '0;
      read_shift <= '0;
    end else begin
      shift <= {shift[21:0], spi_mosi};
      if (bit_count != 5'd24) begin
        bit_count <= bit_count + 5'd1;
      end
      if (address_done) begin
        read_shift <= read_word;
      end else begin
        read_shift <= {read_shift[14:0], 1'b0};
      end
    end
  end

  assign spi_miso = read_shift[15];

  // read data
  // a read of a low counter half keeps the high half of the same snapshot,
  // which a later read of the high half returns.
  logic [15:0] samples_high_hold;
  logic [15:0] busy_high_hold;

  always_comb begin
    if (read_address == SAMPLES_HIGH) begin
      read_word = samples_high_hold;
    end else if (read_address == BUSY_HIGH) begin
      read_word = busy_high_hold;
    end else if (read_address < BUSY_HIGH) begin
      read_word = register_words[read_address[3:0]];
    end else begin
      read_word = '0;
    end
  end

  logic samples_clk;
  logic busy_clk;

  clock_gate u_samples_gate (
    .clk(spi_clock),
    .enable(address_done & (read_address == SAMPLES_LOW)),
    .test_enable(test_mode),
    .gated_clk(samples_clk)
  );

  clock_gate u_busy_gate (
    .clk(spi_clock),
    .enable(address_done & (read_address == BUSY_LOW)),
    .test_enable(test_mode),
    .gated_clk(busy_clk)
  );

  always_ff @(posedge samples_clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      samples_high_hold <= '0;
    end else begin
      samples_high_hold <= register_words[SAMPLES_HIGH[4:0]];
    end
  end

  always_ff @(posedge busy_clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      busy_high_hold <= '0;
    end else begin
      busy_high_hold <= register_words[BUSY_HIGH[4:0]];
    end
  end

  // write hold
  logic write_clk;

  clock_gate u_write_gate (
    .clk(spi_clock),
    .enable(transfer_done & shift[22]),
    .test_enable(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      write_toggle <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_toggle <= ~write_toggle;
      write_address <= shift[21:15];
      write_data <= {shift[14:0], spi_mosi};
    end
  end

endmodule
