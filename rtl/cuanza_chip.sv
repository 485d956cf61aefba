module cuanza_chip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_clk,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_data,
  output logic        out_clk,
  output logic        out_valid,
  output logic [23:0] out_data,
  input  logic        out_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  // core side of the pads
  logic        clk_p2c;
  logic        rst_n_p2c;
  logic        in_clk_p2c;
  logic        in_valid_p2c;
  logic        in_first_p2c;
  logic [15:0] in_data_p2c;
  logic        out_valid_c2p;
  logic [23:0] out_data_c2p;
  logic        out_ready_p2c;
  logic        spi_sclk_p2c;
  logic        spi_cs_n_p2c;
  logic        spi_mosi_p2c;
  logic        spi_miso_c2p;
  logic        test_mode_p2c;
  logic        scan_en_p2c;
  logic [2:0]  scan_in_p2c;
  logic [2:0]  scan_out_c2p;
  logic        out_clk_c2p;

  // pad supply pins are joined by the floorplan's global connections, so
  // they are left open here.
  /* verilator lint_off PINMISSING */

  // input pads
  (* keep *) sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_in_clk (.pad(in_clk), .p2c(in_clk_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_in_valid (.pad(in_valid), .p2c(in_valid_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_in_first (.pad(in_first), .p2c(in_first_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_0 (.pad(in_data[0]), .p2c(in_data_p2c[0]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_1 (.pad(in_data[1]), .p2c(in_data_p2c[1]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_2 (.pad(in_data[2]), .p2c(in_data_p2c[2]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_3 (.pad(in_data[3]), .p2c(in_data_p2c[3]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_4 (.pad(in_data[4]), .p2c(in_data_p2c[4]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_5 (.pad(in_data[5]), .p2c(in_data_p2c[5]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_6 (.pad(in_data[6]), .p2c(in_data_p2c[6]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_7 (.pad(in_data[7]), .p2c(in_data_p2c[7]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_8 (.pad(in_data[8]), .p2c(in_data_p2c[8]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_9 (.pad(in_data[9]), .p2c(in_data_p2c[9]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_10 (.pad(in_data[10]), .p2c(in_data_p2c[10]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_11 (.pad(in_data[11]), .p2c(in_data_p2c[11]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_12 (.pad(in_data[12]), .p2c(in_data_p2c[12]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_13 (.pad(in_data[13]), .p2c(in_data_p2c[13]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_14 (.pad(in_data[14]), .p2c(in_data_p2c[14]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_15 (.pad(in_data[15]), .p2c(in_data_p2c[15]));
  (* keep *) sg13g2_IOPadIn u_pad_out_ready (.pad(out_ready), .p2c(out_ready_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_p2c[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_p2c[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_p2c[2]));

  // output pads
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_clk (.pad(out_clk), .c2p(out_clk_c2p));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_c2p));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_c2p[0]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_c2p[1]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_c2p[2]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_c2p[3]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_c2p[4]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_c2p[5]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_c2p[6]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_c2p[7]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_8 (.pad(out_data[8]), .c2p(out_data_c2p[8]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_9 (.pad(out_data[9]), .c2p(out_data_c2p[9]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_10 (.pad(out_data[10]), .c2p(out_data_c2p[10]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_11 (.pad(out_data[11]), .c2p(out_data_c2p[11]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_12 (.pad(out_data[12]), .c2p(out_data_c2p[12]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_13 (.pad(out_data[13]), .c2p(out_data_c2p[13]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_14 (.pad(out_data[14]), .c2p(out_data_c2p[14]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_15 (.pad(out_data[15]), .c2p(out_data_c2p[15]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_16 (.pad(out_data[16]), .c2p(out_data_c2p[16]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_17 (.pad(out_data[17]), .c2p(out_data_c2p[17]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_18 (.pad(out_data[18]), .c2p(out_data_c2p[18]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_19 (.pad(out_data[19]), .c2p(out_data_c2p[19]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_20 (.pad(out_data[20]), .c2p(out_data_c2p[20]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_21 (.pad(out_data[21]), .c2p(out_data_c2p[21]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_22 (.pad(out_data[22]), .c2p(out_data_c2p[22]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_23 (.pad(out_data[23]), .c2p(out_data_c2p[23]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_c2p));
  (* keep *) sg13g2_IOPadOut30mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_c2p[0]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_c2p[1]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_c2p[2]));

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();

  /* verilator lint_on PINMISSING */

  // forwarded clock
  clock_forward u_out_clock (
    .clk(clk_p2c),
    .clk_out(out_clk_c2p)
  );

  // core
  cuanza_core u_core (
    .clk(clk_p2c),
    .rst_n(rst_n_p2c),
    .in_clk(in_clk_p2c),
    .in_valid(in_valid_p2c),
    .in_first(in_first_p2c),
    .in_data(in_data_p2c),
    .out_valid(out_valid_c2p),
    .out_data(out_data_c2p),
    .out_ready(out_ready_p2c),
    .spi_sclk(spi_sclk_p2c),
    .spi_cs_n(spi_cs_n_p2c),
    .spi_mosi(spi_mosi_p2c),
    .spi_miso(spi_miso_c2p),
    .test_mode(test_mode_p2c),
    .scan_en(scan_en_p2c),
    .scan_in(scan_in_p2c),
    .scan_out(scan_out_c2p)
  );

endmodule
