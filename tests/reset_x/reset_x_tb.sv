`define LINK_SIGNALS(k) \
  logic lnk``k``_rx_req_valid = 1'b0; \
  logic [REQ_W-1:0] lnk``k``_rx_req_data = '0; \
  logic lnk``k``_rx_req_credit; \
  logic lnk``k``_rx_rsp_valid = 1'b0; \
  logic [RSP_W-1:0] lnk``k``_rx_rsp_data = '0; \
  logic lnk``k``_rx_rsp_credit; \
  logic lnk``k``_rx_dat_valid = 1'b0; \
  logic [DAT_W-1:0] lnk``k``_rx_dat_data = '0; \
  logic [CTL_W-1:0] lnk``k``_rx_dat_ctl = '0; \
  logic lnk``k``_rx_dat_credit; \
  logic lnk``k``_tx_req_valid; \
  logic [REQ_W-1:0] lnk``k``_tx_req_data; \
  logic lnk``k``_tx_req_credit = 1'b0; \
  logic lnk``k``_tx_rsp_valid; \
  logic [RSP_W-1:0] lnk``k``_tx_rsp_data; \
  logic lnk``k``_tx_rsp_credit = 1'b0; \
  logic lnk``k``_tx_dat_valid; \
  logic [DAT_W-1:0] lnk``k``_tx_dat_data; \
  logic [CTL_W-1:0] lnk``k``_tx_dat_ctl; \
  logic lnk``k``_tx_dat_credit = 1'b0; \
  logic lnk``k``_ready; \
  assign control[k] = {lnk``k``_rx_req_credit, lnk``k``_rx_rsp_credit, lnk``k``_rx_dat_credit, \
                       lnk``k``_tx_req_valid, lnk``k``_tx_rsp_valid, lnk``k``_tx_dat_valid, lnk``k``_ready};

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import chp_pkg::*;

  localparam int RESET_CYCLES = 20;
  localparam int CHECK_CYCLES = 300;

  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;

  // control outputs of each link port: rx credits, tx valids and ready
  wire [6:0] control [NUM_PORTS];

  `LINK_SIGNALS(0)
  `LINK_SIGNALS(1)
  `LINK_SIGNALS(2)
  `LINK_SIGNALS(3)
  `LINK_SIGNALS(4)
  `LINK_SIGNALS(5)
  `LINK_SIGNALS(6)
  `LINK_SIGNALS(7)

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [PLANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [PLANE_SCAN_CHAINS-1:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  chp_plane dut (.*);

  always #0.588 core_clk = ~core_clk;
  initial begin
    #0.731;
    forever #2.0 ahb_clk = ~ahb_clk;
  end

  // unknown control outputs, checked on every falling core edge once reset is released
  int unknown = 0;
  bit checking = 1'b0;
  always @(negedge core_clk) begin
    if (checking) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if ($isunknown(control[port])) begin
          unknown++;
          $error("port %0d: control outputs {rx credits, tx valids, ready} = %b at %t", port, control[port], $time);
        end
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
        unknown++;
        $error("hreadyout %b hresp %b irq %b at %t", ahb_hreadyout, ahb_hresp, irq, $time);
      end
    end
  end

  // forwarded requests and acknowledgements leaving the ports, which show that the traffic ran
  int forwarded = 0;
  always @(posedge core_clk) begin
    if (checking) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (control[port][3] === 1'b1) forwarded++;
      end
    end
  end

  // one coherent read on port 0, once the port has granted a request credit
  task automatic send_request();
    int waited = 0;
    while (lnk0_rx_req_credit !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited == 100) $error("port 0 granted no request credit in 100 cycles after reset");
    @(negedge core_clk);
    lnk0_rx_req_valid = 1'b1;
    lnk0_rx_req_data = {12'h0, 4'h1, 8'h2a, 40'h12_3456_7800};
    @(negedge core_clk);
    lnk0_rx_req_valid = 1'b0;
    lnk0_rx_req_data = '0;
  endtask

  // four transmit credits of each kind on every port
  task automatic grant_credits();
    repeat (4) begin
      @(negedge core_clk);
      {lnk0_tx_req_credit, lnk1_tx_req_credit, lnk2_tx_req_credit, lnk3_tx_req_credit,
       lnk4_tx_req_credit, lnk5_tx_req_credit, lnk6_tx_req_credit, lnk7_tx_req_credit} = '1;
      {lnk0_tx_rsp_credit, lnk1_tx_rsp_credit, lnk2_tx_rsp_credit, lnk3_tx_rsp_credit,
       lnk4_tx_rsp_credit, lnk5_tx_rsp_credit, lnk6_tx_rsp_credit, lnk7_tx_rsp_credit} = '1;
      @(negedge core_clk);
      {lnk0_tx_req_credit, lnk1_tx_req_credit, lnk2_tx_req_credit, lnk3_tx_req_credit,
       lnk4_tx_req_credit, lnk5_tx_req_credit, lnk6_tx_req_credit, lnk7_tx_req_credit} = '0;
      {lnk0_tx_rsp_credit, lnk1_tx_rsp_credit, lnk2_tx_rsp_credit, lnk3_tx_rsp_credit,
       lnk4_tx_rsp_credit, lnk5_tx_rsp_credit, lnk6_tx_rsp_credit, lnk7_tx_rsp_credit} = '0;
    end
  endtask

  // an AHB-Lite read of the ID register
  task automatic read_id();
    @(posedge ahb_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h000;
    @(posedge ahb_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ahb_rst_n = 1'b1;
    checking = 1'b1;

    fork
      send_request();
      grant_credits();
      read_id();
    join
    repeat (CHECK_CYCLES) @(posedge core_clk);

    if (!lnk0_ready) $error("port 0 is not ready %0d cycles after reset", CHECK_CYCLES);
    if (forwarded != NUM_PORTS) $error("%0d forwarded requests and acknowledgements left, expected %0d", forwarded, NUM_PORTS);
    $display("reset x: %0d unknown control outputs in %0d cycles after reset, %0d forwarded", unknown, CHECK_CYCLES, forwarded);
    $finish;
  end

endmodule
