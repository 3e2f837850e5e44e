// Hummock-HIST chip top with its pad ring.
module hummock (
  input  wire link_clk,
  input  wire [15:0] link_a_data,
  input  wire link_a_valid,
  input  wire [15:0] link_b_data,
  input  wire link_b_valid,
  input  wire link_shot,
  input  wire link_facet,
  output wire ret_clk,
  output wire [7:0] ret_data,
  output wire ret_valid,
  output wire ret_last,
  input  wire ret_ready,
  input  wire spi_sclk,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  output wire spi_miso,
  input  wire clk,
  input  wire rst_n,
  input  wire scan_en,
  input  wire test_mode
);

  // CORE SIDE OF THE PADS
  wire core_link_clk;
  wire [15:0] core_link_a_data;
  wire core_link_a_valid;
  wire [15:0] core_link_b_data;
  wire core_link_b_valid;
  wire core_link_shot;
  wire core_link_facet;
  wire core_ret_ready;
  wire core_spi_sclk;
  wire core_spi_cs_n;
  wire core_spi_mosi;
  wire core_clk;
  wire core_rst_n;
  wire core_scan_en;
  wire core_test_mode;
  wire [7:0] core_ret_data;
  wire core_ret_valid;
  wire core_ret_last;
  wire core_spi_miso;

  // SIGNAL PADS
  // Pad supply pins are left open here and joined by the layout flow's global connections.

  // WEST
  sg13g2_IOPadIn u_pad_link_clk (.pad(link_clk), .p2c(core_link_clk));
  sg13g2_IOPadIn u_pad_link_a_data_0 (.pad(link_a_data[0]), .p2c(core_link_a_data[0]));
  sg13g2_IOPadIn u_pad_link_a_data_1 (.pad(link_a_data[1]), .p2c(core_link_a_data[1]));
  sg13g2_IOPadIn u_pad_link_a_data_2 (.pad(link_a_data[2]), .p2c(core_link_a_data[2]));
  sg13g2_IOPadIn u_pad_link_a_data_3 (.pad(link_a_data[3]), .p2c(core_link_a_data[3]));
  sg13g2_IOPadIn u_pad_link_a_data_4 (.pad(link_a_data[4]), .p2c(core_link_a_data[4]));
  sg13g2_IOPadIn u_pad_link_a_data_5 (.pad(link_a_data[5]), .p2c(core_link_a_data[5]));
  sg13g2_IOPadIn u_pad_link_a_data_6 (.pad(link_a_data[6]), .p2c(core_link_a_data[6]));
  sg13g2_IOPadIn u_pad_link_a_data_7 (.pad(link_a_data[7]), .p2c(core_link_a_data[7]));
  sg13g2_IOPadIn u_pad_link_a_data_8 (.pad(link_a_data[8]), .p2c(core_link_a_data[8]));
  sg13g2_IOPadIn u_pad_link_a_data_9 (.pad(link_a_data[9]), .p2c(core_link_a_data[9]));
  sg13g2_IOPadIn u_pad_link_a_data_10 (.pad(link_a_data[10]), .p2c(core_link_a_data[10]));
  sg13g2_IOPadIn u_pad_link_a_data_11 (.pad(link_a_data[11]), .p2c(core_link_a_data[11]));
  sg13g2_IOPadIn u_pad_link_a_data_12 (.pad(link_a_data[12]), .p2c(core_link_a_data[12]));
  sg13g2_IOPadIn u_pad_link_a_data_13 (.pad(link_a_data[13]), .p2c(core_link_a_data[13]));
  sg13g2_IOPadIn u_pad_link_a_data_14 (.pad(link_a_data[14]), .p2c(core_link_a_data[14]));
  sg13g2_IOPadIn u_pad_link_a_data_15 (.pad(link_a_data[15]), .p2c(core_link_a_data[15]));
  sg13g2_IOPadIn u_pad_link_a_valid (.pad(link_a_valid), .p2c(core_link_a_valid));

  // NORTH
  sg13g2_IOPadIn u_pad_link_b_data_0 (.pad(link_b_data[0]), .p2c(core_link_b_data[0]));
  sg13g2_IOPadIn u_pad_link_b_data_1 (.pad(link_b_data[1]), .p2c(core_link_b_data[1]));
  sg13g2_IOPadIn u_pad_link_b_data_2 (.pad(link_b_data[2]), .p2c(core_link_b_data[2]));
  sg13g2_IOPadIn u_pad_link_b_data_3 (.pad(link_b_data[3]), .p2c(core_link_b_data[3]));
  sg13g2_IOPadIn u_pad_link_b_data_4 (.pad(link_b_data[4]), .p2c(core_link_b_data[4]));
  sg13g2_IOPadIn u_pad_link_b_data_5 (.pad(link_b_data[5]), .p2c(core_link_b_data[5]));
  sg13g2_IOPadIn u_pad_link_b_data_6 (.pad(link_b_data[6]), .p2c(core_link_b_data[6]));
  sg13g2_IOPadIn u_pad_link_b_data_7 (.pad(link_b_data[7]), .p2c(core_link_b_data[7]));
  sg13g2_IOPadIn u_pad_link_b_data_8 (.pad(link_b_data[8]), .p2c(core_link_b_data[8]));
  sg13g2_IOPadIn u_pad_link_b_data_9 (.pad(link_b_data[9]), .p2c(core_link_b_data[9]));
  sg13g2_IOPadIn u_pad_link_b_data_10 (.pad(link_b_data[10]), .p2c(core_link_b_data[10]));
  sg13g2_IOPadIn u_pad_link_b_data_11 (.pad(link_b_data[11]), .p2c(core_link_b_data[11]));
  sg13g2_IOPadIn u_pad_link_b_data_12 (.pad(link_b_data[12]), .p2c(core_link_b_data[12]));
  sg13g2_IOPadIn u_pad_link_b_data_13 (.pad(link_b_data[13]), .p2c(core_link_b_data[13]));
  sg13g2_IOPadIn u_pad_link_b_data_14 (.pad(link_b_data[14]), .p2c(core_link_b_data[14]));
  sg13g2_IOPadIn u_pad_link_b_data_15 (.pad(link_b_data[15]), .p2c(core_link_b_data[15]));
  sg13g2_IOPadIn u_pad_link_b_valid (.pad(link_b_valid), .p2c(core_link_b_valid));
  sg13g2_IOPadIn u_pad_link_shot (.pad(link_shot), .p2c(core_link_shot));
  sg13g2_IOPadIn u_pad_link_facet (.pad(link_facet), .p2c(core_link_facet));

  // EAST
  sg13g2_IOPadIn u_pad_ret_ready (.pad(ret_ready), .p2c(core_ret_ready));
  // The return clock is the core clock net, forwarded beside the return data.
  sg13g2_IOPadOut16mA u_pad_ret_clk (.pad(ret_clk), .c2p(core_clk));
  sg13g2_IOPadOut16mA u_pad_ret_data_0 (.pad(ret_data[0]), .c2p(core_ret_data[0]));
  sg13g2_IOPadOut16mA u_pad_ret_data_1 (.pad(ret_data[1]), .c2p(core_ret_data[1]));
  sg13g2_IOPadOut16mA u_pad_ret_data_2 (.pad(ret_data[2]), .c2p(core_ret_data[2]));
  sg13g2_IOPadOut16mA u_pad_ret_data_3 (.pad(ret_data[3]), .c2p(core_ret_data[3]));
  sg13g2_IOPadOut16mA u_pad_ret_data_4 (.pad(ret_data[4]), .c2p(core_ret_data[4]));
  sg13g2_IOPadOut16mA u_pad_ret_data_5 (.pad(ret_data[5]), .c2p(core_ret_data[5]));
  sg13g2_IOPadOut16mA u_pad_ret_data_6 (.pad(ret_data[6]), .c2p(core_ret_data[6]));
  sg13g2_IOPadOut16mA u_pad_ret_data_7 (.pad(ret_data[7]), .c2p(core_ret_data[7]));
  sg13g2_IOPadOut16mA u_pad_ret_valid (.pad(ret_valid), .c2p(core_ret_valid));
  sg13g2_IOPadOut16mA u_pad_ret_last (.pad(ret_last), .c2p(core_ret_last));

  // SOUTH
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();

  // CORE
  hummock_core u_core (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .link_clk     (core_link_clk),
    .link_a_data  (core_link_a_data),
    .link_a_valid (core_link_a_valid),
    .link_b_data  (core_link_b_data),
    .link_b_valid (core_link_b_valid),
    .link_shot    (core_link_shot),
    .link_facet   (core_link_facet),
    .ret_data     (core_ret_data),
    .ret_valid    (core_ret_valid),
    .ret_last     (core_ret_last),
    .ret_ready    (core_ret_ready),
    .spi_sclk     (core_spi_sclk),
    .spi_cs_n     (core_spi_cs_n),
    .spi_mosi     (core_spi_mosi),
    .spi_miso     (core_spi_miso),
    .scan_en      (core_scan_en),
    .test_mode    (core_test_mode)
  );

endmodule
