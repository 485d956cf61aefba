module line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,

  input  logic        s1_valid,
  input  logic [15:0] s1_sample,
  input  logic [9:0]  s1_column,
  input  logic [6:0]  s1_band,
  input  logic        s1_end,
  output logic [15:0] previous_band,

  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [10:0] bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  logic        access;
  logic        read;
  logic [15:0] data [2];

  assign access = s1_valid && !s1_end && !stall;
  assign read = access && s1_band != 7'd0;

  // band z is written into buffer z[0] and reads band z-1 from the other one
  for (genvar i = 0; i < 2; i++) begin : u_buffer
    logic write_here;
    logic read_here;

    assign write_here = access && s1_band[0] == i[0];
    assign read_here = read && s1_band[0] != i[0];

    sram_1024x16 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .men         (write_here || read_here),
      .wen         (write_here),
      .ren         (read_here),
      .addr        (s1_column),
      .din         (s1_sample),
      .bm          (16'hFFFF),
      .dout        (data[i]),
      .bist_mode   (bist_mode),
      .bist_men    (bist_men && !bist_addr[10]),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr[9:0]),
      .bist_wdata  (bist_wdata),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[i])
    );
  end

  // stage 2 read data
  // the read data is kept in hold from the first stalled cycle on, because the
  // macro output is only guaranteed in the cycle after the read
  logic        read_select;
  logic        stalled;
  logic [15:0] hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 1'b0;
      stalled <= 1'b0;
      hold <= 16'd0;
    end else begin
      stalled <= stall;
      hold <= previous_band;
      if (!stall) begin
        read_select <= !s1_band[0];
      end
    end
  end

  assign previous_band = stalled ? hold : (read_select ? data[1] : data[0]);

endmodule
