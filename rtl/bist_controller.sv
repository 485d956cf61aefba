module bist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start_request,
  input  logic        frame_active,
  input  logic        write_buffer_empty,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_refused,
  output logic        bist_mode,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [10:0] bist_addr,
  output logic        bist_wdata,
  output logic        bist_expect,
  output logic        bist_clear
);

  // march C- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [10:0] TOP_ADDRESS = 11'd2047;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    LEAVE,
    SETTLE
  } state_t;

  state_t      state;
  logic [2:0]  element;
  logic        second_op;
  logic [10:0] address;
  logic        accept;
  logic        descending;
  logic        two_ops;
  logic        last_op;
  logic        last_address;
  logic        read_value;
  logic        is_read;
  logic [2:0]  next_element;

  assign accept = bist_start_request & (state == IDLE) & ~frame_active & write_buffer_empty;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign last_op = ~two_ops | second_op;
  assign last_address = descending ? (address == 11'd0) : (address == TOP_ADDRESS);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign is_read = two_ops ? ~second_op : (element == LAST_ELEMENT);
  assign next_element = element + 3'd1;

  // sequence
  // the controller mirrors the wrappers' guard: the first access is issued
  // two cycles after bist_mode rises, and bist_busy falls one cycle after
  // A_BIST_EN has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= ENTER;
            element <= '0;
            second_op <= 1'b0;
            address <= '0;
          end
        end
        ENTER: begin
          state <= RUN;
        end
        RUN: begin
          if (last_op) begin
            second_op <= 1'b0;
            if (last_address) begin
              if (element == LAST_ELEMENT) begin
                state <= DRAIN;
              end
              element <= next_element;
              address <= ((next_element == 3'd3) | (next_element == 3'd4)) ? TOP_ADDRESS : 11'd0;
            end else if (descending) begin
              address <= address - 11'd1;
            end else begin
              address <= address + 11'd1;
            end
          end else begin
            second_op <= 1'b1;
          end
        end
        DRAIN: begin
          state <= LEAVE;
        end
        LEAVE: begin
          state <= SETTLE;
        end
        default: begin
          state <= IDLE;
          element <= '0;
          second_op <= 1'b0;
          address <= '0;
        end
      endcase
    end
  end

  // memory bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_wdata <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_men <= state == RUN;
      bist_wen <= (state == RUN) & ~is_read;
      bist_ren <= (state == RUN) & is_read;
      bist_addr <= address;
      bist_wdata <= (element != 3'd0) & ~read_value;
      bist_expect <= read_value;
    end
  end

  // mode and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_mode <= (state == IDLE) ? accept : (state != DRAIN) & (state != LEAVE) & (state != SETTLE);
      bist_busy <= (state == IDLE) ? accept : (state != SETTLE);
      bist_done <= state == SETTLE;
      bist_refused <= bist_start_request & ~accept;
      bist_clear <= accept;
    end
  end

endmodule
