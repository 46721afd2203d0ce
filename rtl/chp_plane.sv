module chp_plane
  import chp_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  // link port 0
  input  logic                             lnk0_rx_req_valid,
  input  logic [REQ_W-1:0]                 lnk0_rx_req_data,
  output logic                             lnk0_rx_req_credit,
  input  logic                             lnk0_rx_rsp_valid,
  input  logic [RSP_W-1:0]                 lnk0_rx_rsp_data,
  output logic                             lnk0_rx_rsp_credit,
  input  logic                             lnk0_rx_dat_valid,
  input  logic [DAT_W-1:0]                 lnk0_rx_dat_data,
  input  logic [CTL_W-1:0]                 lnk0_rx_dat_ctl,
  output logic                             lnk0_rx_dat_credit,
  output logic                             lnk0_tx_req_valid,
  output logic [REQ_W-1:0]                 lnk0_tx_req_data,
  input  logic                             lnk0_tx_req_credit,
  output logic                             lnk0_tx_rsp_valid,
  output logic [RSP_W-1:0]                 lnk0_tx_rsp_data,
  input  logic                             lnk0_tx_rsp_credit,
  output logic                             lnk0_tx_dat_valid,
  output logic [DAT_W-1:0]                 lnk0_tx_dat_data,
  output logic [CTL_W-1:0]                 lnk0_tx_dat_ctl,
  input  logic                             lnk0_tx_dat_credit,
  output logic                             lnk0_ready,

  // link port 1
  input  logic                             lnk1_rx_req_valid,
  input  logic [REQ_W-1:0]                 lnk1_rx_req_data,
  output logic                             lnk1_rx_req_credit,
  input  logic                             lnk1_rx_rsp_valid,
  input  logic [RSP_W-1:0]                 lnk1_rx_rsp_data,
  output logic                             lnk1_rx_rsp_credit,
  input  logic                             lnk1_rx_dat_valid,
  input  logic [DAT_W-1:0]                 lnk1_rx_dat_data,
  input  logic [CTL_W-1:0]                 lnk1_rx_dat_ctl,
  output logic                             lnk1_rx_dat_credit,
  output logic                             lnk1_tx_req_valid,
  output logic [REQ_W-1:0]                 lnk1_tx_req_data,
  input  logic                             lnk1_tx_req_credit,
  output logic                             lnk1_tx_rsp_valid,
  output logic [RSP_W-1:0]                 lnk1_tx_rsp_data,
  input  logic                             lnk1_tx_rsp_credit,
  output logic                             lnk1_tx_dat_valid,
  output logic [DAT_W-1:0]                 lnk1_tx_dat_data,
  output logic [CTL_W-1:0]                 lnk1_tx_dat_ctl,
  input  logic                             lnk1_tx_dat_credit,
  output logic                             lnk1_ready,

  // link port 2
  input  logic                             lnk2_rx_req_valid,
  input  logic [REQ_W-1:0]                 lnk2_rx_req_data,
  output logic                             lnk2_rx_req_credit,
  input  logic                             lnk2_rx_rsp_valid,
  input  logic [RSP_W-1:0]                 lnk2_rx_rsp_data,
  output logic                             lnk2_rx_rsp_credit,
  input  logic                             lnk2_rx_dat_valid,
  input  logic [DAT_W-1:0]                 lnk2_rx_dat_data,
  input  logic [CTL_W-1:0]                 lnk2_rx_dat_ctl,
  output logic                             lnk2_rx_dat_credit,
  output logic                             lnk2_tx_req_valid,
  output logic [REQ_W-1:0]                 lnk2_tx_req_data,
  input  logic                             lnk2_tx_req_credit,
  output logic                             lnk2_tx_rsp_valid,
  output logic [RSP_W-1:0]                 lnk2_tx_rsp_data,
  input  logic                             lnk2_tx_rsp_credit,
  output logic                             lnk2_tx_dat_valid,
  output logic [DAT_W-1:0]                 lnk2_tx_dat_data,
  output logic [CTL_W-1:0]                 lnk2_tx_dat_ctl,
  input  logic                             lnk2_tx_dat_credit,
  output logic                             lnk2_ready,

  // link port 3
  input  logic                             lnk3_rx_req_valid,
  input  logic [REQ_W-1:0]                 lnk3_rx_req_data,
  output logic                             lnk3_rx_req_credit,
  input  logic                             lnk3_rx_rsp_valid,
  input  logic [RSP_W-1:0]                 lnk3_rx_rsp_data,
  output logic                             lnk3_rx_rsp_credit,
  input  logic                             lnk3_rx_dat_valid,
  input  logic [DAT_W-1:0]                 lnk3_rx_dat_data,
  input  logic [CTL_W-1:0]                 lnk3_rx_dat_ctl,
  output logic                             lnk3_rx_dat_credit,
  output logic                             lnk3_tx_req_valid,
  output logic [REQ_W-1:0]                 lnk3_tx_req_data,
  input  logic                             lnk3_tx_req_credit,
  output logic                             lnk3_tx_rsp_valid,
  output logic [RSP_W-1:0]                 lnk3_tx_rsp_data,
  input  logic                             lnk3_tx_rsp_credit,
  output logic                             lnk3_tx_dat_valid,
  output logic [DAT_W-1:0]                 lnk3_tx_dat_data,
  output logic [CTL_W-1:0]                 lnk3_tx_dat_ctl,
  input  logic                             lnk3_tx_dat_credit,
  output logic                             lnk3_ready,

  // link port 4
  input  logic                             lnk4_rx_req_valid,
  input  logic [REQ_W-1:0]                 lnk4_rx_req_data,
  output logic                             lnk4_rx_req_credit,
  input  logic                             lnk4_rx_rsp_valid,
  input  logic [RSP_W-1:0]                 lnk4_rx_rsp_data,
  output logic                             lnk4_rx_rsp_credit,
  input  logic                             lnk4_rx_dat_valid,
  input  logic [DAT_W-1:0]                 lnk4_rx_dat_data,
  input  logic [CTL_W-1:0]                 lnk4_rx_dat_ctl,
  output logic                             lnk4_rx_dat_credit,
  output logic                             lnk4_tx_req_valid,
  output logic [REQ_W-1:0]                 lnk4_tx_req_data,
  input  logic                             lnk4_tx_req_credit,
  output logic                             lnk4_tx_rsp_valid,
  output logic [RSP_W-1:0]                 lnk4_tx_rsp_data,
  input  logic                             lnk4_tx_rsp_credit,
  output logic                             lnk4_tx_dat_valid,
  output logic [DAT_W-1:0]                 lnk4_tx_dat_data,
  output logic [CTL_W-1:0]                 lnk4_tx_dat_ctl,
  input  logic                             lnk4_tx_dat_credit,
  output logic                             lnk4_ready,

  // link port 5
  input  logic                             lnk5_rx_req_valid,
  input  logic [REQ_W-1:0]                 lnk5_rx_req_data,
  output logic                             lnk5_rx_req_credit,
  input  logic                             lnk5_rx_rsp_valid,
  input  logic [RSP_W-1:0]                 lnk5_rx_rsp_data,
  output logic                             lnk5_rx_rsp_credit,
  input  logic                             lnk5_rx_dat_valid,
  input  logic [DAT_W-1:0]                 lnk5_rx_dat_data,
  input  logic [CTL_W-1:0]                 lnk5_rx_dat_ctl,
  output logic                             lnk5_rx_dat_credit,
  output logic                             lnk5_tx_req_valid,
  output logic [REQ_W-1:0]                 lnk5_tx_req_data,
  input  logic                             lnk5_tx_req_credit,
  output logic                             lnk5_tx_rsp_valid,
  output logic [RSP_W-1:0]                 lnk5_tx_rsp_data,
  input  logic                             lnk5_tx_rsp_credit,
  output logic                             lnk5_tx_dat_valid,
  output logic [DAT_W-1:0]                 lnk5_tx_dat_data,
  output logic [CTL_W-1:0]                 lnk5_tx_dat_ctl,
  input  logic                             lnk5_tx_dat_credit,
  output logic                             lnk5_ready,

  // link port 6
  input  logic                             lnk6_rx_req_valid,
  input  logic [REQ_W-1:0]                 lnk6_rx_req_data,
  output logic                             lnk6_rx_req_credit,
  input  logic                             lnk6_rx_rsp_valid,
  input  logic [RSP_W-1:0]                 lnk6_rx_rsp_data,
  output logic                             lnk6_rx_rsp_credit,
  input  logic                             lnk6_rx_dat_valid,
  input  logic [DAT_W-1:0]                 lnk6_rx_dat_data,
  input  logic [CTL_W-1:0]                 lnk6_rx_dat_ctl,
  output logic                             lnk6_rx_dat_credit,
  output logic                             lnk6_tx_req_valid,
  output logic [REQ_W-1:0]                 lnk6_tx_req_data,
  input  logic                             lnk6_tx_req_credit,
  output logic                             lnk6_tx_rsp_valid,
  output logic [RSP_W-1:0]                 lnk6_tx_rsp_data,
  input  logic                             lnk6_tx_rsp_credit,
  output logic                             lnk6_tx_dat_valid,
  output logic [DAT_W-1:0]                 lnk6_tx_dat_data,
  output logic [CTL_W-1:0]                 lnk6_tx_dat_ctl,
  input  logic                             lnk6_tx_dat_credit,
  output logic                             lnk6_ready,

  // link port 7
  input  logic                             lnk7_rx_req_valid,
  input  logic [REQ_W-1:0]                 lnk7_rx_req_data,
  output logic                             lnk7_rx_req_credit,
  input  logic                             lnk7_rx_rsp_valid,
  input  logic [RSP_W-1:0]                 lnk7_rx_rsp_data,
  output logic                             lnk7_rx_rsp_credit,
  input  logic                             lnk7_rx_dat_valid,
  input  logic [DAT_W-1:0]                 lnk7_rx_dat_data,
  input  logic [CTL_W-1:0]                 lnk7_rx_dat_ctl,
  output logic                             lnk7_rx_dat_credit,
  output logic                             lnk7_tx_req_valid,
  output logic [REQ_W-1:0]                 lnk7_tx_req_data,
  input  logic                             lnk7_tx_req_credit,
  output logic                             lnk7_tx_rsp_valid,
  output logic [RSP_W-1:0]                 lnk7_tx_rsp_data,
  input  logic                             lnk7_tx_rsp_credit,
  output logic                             lnk7_tx_dat_valid,
  output logic [DAT_W-1:0]                 lnk7_tx_dat_data,
  output logic [CTL_W-1:0]                 lnk7_tx_dat_ctl,
  input  logic                             lnk7_tx_dat_credit,
  output logic                             lnk7_ready,

  // register port
  input  logic                             ahb_clk,
  input  logic                             ahb_rst_n,
  input  logic                             ahb_hsel,
  input  logic [11:0]                      ahb_haddr,
  input  logic [1:0]                       ahb_htrans,
  input  logic                             ahb_hwrite,
  input  logic [2:0]                       ahb_hsize,
  input  logic [31:0]                      ahb_hwdata,
  input  logic                             ahb_hready,
  output logic                             ahb_hreadyout,
  output logic                             ahb_hresp,
  output logic [31:0]                      ahb_hrdata,
  output logic                             irq,

  // test
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [PLANE_SCAN_CHAINS-1:0]     scan_in,
  output logic [PLANE_SCAN_CHAINS-1:0]     scan_out
);

  // resets
  logic                                    core_rst_sync_n;
  logic                                    ahb_rst_sync_n;
  logic                                    ahb_rst_early_n;
  logic                                    core_ready_ahb;
  logic [NUM_PORTS-1:0]                    port_rst_n;
  logic                                    top_rst_stage_n;
  logic                                    rst_n;

  // request offers
  logic [NUM_PORTS-1:0]                    req_valid;
  logic [NUM_PORTS-1:0][OPC_W-1:0]         req_opcode;
  logic [NUM_PORTS-1:0][TAG_W-1:0]         req_tag;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]        req_addr;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]        req_slot;
  logic [NUM_PORTS-1:0]                    req_credit;

  // serializer input register
  logic                                    arb_valid;
  logic [OPC_W-1:0]                        arb_opcode;
  logic [TAG_W-1:0]                        arb_tag;
  logic [ADDR_W-1:0]                       arb_addr;
  logic [PORT_W-1:0]                       arb_port;
  logic [SLOT_W-1:0]                       arb_slot;
  logic                                    arb_hold;

  // pend, link and wake commands
  logic [NUM_PORTS-1:0]                    cmd_req_valid;
  logic                                    cmd_req_pend;
  logic [SLOT_W-1:0]                       cmd_req_slot;
  logic [NUM_PORTS-1:0]                    cmd_link_valid;
  logic [SLOT_W-1:0]                       cmd_link_slot;
  logic [PORT_W-1:0]                       cmd_link_port;
  logic [SLOT_W-1:0]                       cmd_link_next;
  logic [NUM_PORTS-1:0]                    cmd_wake_valid;
  logic [SLOT_W-1:0]                       cmd_wake_slot;
  logic [TXN_W-1:0]                        cmd_wake_txn;

  // woken requests
  logic [NUM_PORTS-1:0]                    wake_valid;
  logic [NUM_PORTS-1:0][TXN_W-1:0]         wake_txn;
  logic [NUM_PORTS-1:0][OPC_W-1:0]         wake_opcode;
  logic [NUM_PORTS-1:0][TAG_W-1:0]         wake_tag;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]        wake_addr;
  logic [NUM_PORTS-1:0]                    wake_next_valid;
  logic [NUM_PORTS-1:0][PORT_W-1:0]        wake_next_port;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]        wake_next_slot;

  // broadcast
  logic                                    bc_valid;
  logic [TXN_W-1:0]                        bc_txn;
  logic [OPC_W-1:0]                        bc_opcode;
  logic [PORT_W-1:0]                       bc_port;
  logic [TAG_W-1:0]                        bc_tag;
  logic [ADDR_W-1:0]                       bc_addr;
  logic [NUM_PORTS-1:0]                    fwd_valid;
  logic [NUM_PORTS-1:0]                    fwd_fack;
  logic [NUM_PORTS-1:0][TXN_W-1:0]         fwd_txn;
  logic [NUM_PORTS-1:0][OPC_W-1:0]         fwd_opcode;
  logic [NUM_PORTS-1:0][PORT_W-1:0]        fwd_src_port;
  logic [NUM_PORTS-1:0][TAG_W-1:0]         fwd_tag;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]        fwd_addr;
  logic                                    init_valid;
  logic [TXN_W-1:0]                        init_txn;
  logic [PORT_W-1:0]                       init_port;

  // snoop and merged responses, completions
  logic [NUM_PORTS-1:0]                    srsp_valid;
  logic [NUM_PORTS-1:0][TXN_W-1:0]         srsp_txn;
  logic [NUM_PORTS-1:0][2:0]               srsp_state;
  logic [NUM_PORTS-1:0]                    srsp_data;
  logic [NUM_PORTS-1:0]                    mrsp_valid;
  logic [TXN_W-1:0]                        mrsp_txn;
  logic [2:0]                              mrsp_state;
  logic [NUM_PORTS-1:0]                    mrsp_data_ports;
  logic                                    mrsp_illegal;
  logic [NUM_PORTS-1:0]                    done_valid;
  logic [NUM_PORTS-1:0][TXN_W-1:0]         done_txn;
  logic                                    comp_valid;
  logic [TXN_W-1:0]                        comp_txn;

  // crossbar
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     xin_req;
  logic [NUM_PORTS-1:0]                    xin_grant_valid;
  logic [NUM_PORTS-1:0][PORT_W-1:0]        xin_grant_dest;
  logic [NUM_PORTS-1:0]                    xin_valid;
  logic [NUM_PORTS-1:0][BEAT_W-1:0]        xin_data;
  logic [NUM_PORTS-1:0]                    xin_perr;
  logic [NUM_PORTS-1:0][CTL_W-1:0]         xin_ctl;
  logic [NUM_PORTS-1:0]                    xout_valid;
  logic [NUM_PORTS-1:0][BEAT_W-1:0]        xout_data;
  logic [NUM_PORTS-1:0]                    xout_perr;
  logic [NUM_PORTS-1:0][CTL_W-1:0]         xout_ctl;
  logic [NUM_PORTS-1:0]                    xout_credit;
  logic [NUM_PORTS-1:0]                    sel_valid;
  logic [NUM_PORTS-1:0][PORT_W-1:0]        sel_source;

  // settings, status and events
  logic [4*NUM_PORTS-1:0]                  cfg_weight;
  logic [3:0]                              cfg_limit;
  logic [NUM_PORTS-1:0]                    sts_err_parity;
  logic [NUM_PORTS-1:0]                    sts_err_opcode;
  logic [NUM_PORTS-1:0]                    sts_err_idle;
  logic [NUM_PORTS-1:0][TXN_W-1:0]         sts_err_txn;
  logic [NUM_PORTS-1:0]                    sts_line_rx;
  logic [NUM_PORTS-1:0]                    sts_req_rx;
  logic                                    ev_admitted;
  logic                                    ev_pended;
  logic [6:0]                              ev_occupancy;
  logic                                    ev_illegal;
  logic [TXN_W-1:0]                        ev_illegal_txn;
  logic [PORT_W-1:0]                       ev_illegal_port;
  logic [3:0]                              ev_lines;

  // register handshake
  logic                                    hs_req;
  logic [11:2]                             hs_addr;
  logic                                    hs_write;
  logic [31:0]                             hs_wdata;
  logic                                    hs_ack;
  logic [31:0]                             hs_rdata;
  logic                                    hs_error;

  // scan
  logic [NUM_PORTS-1:0][PORT_SCAN_CHAINS-1:0] port_scan_in;
  logic [NUM_PORTS-1:0][PORT_SCAN_CHAINS-1:0] port_scan_out;

  // reset synchronizers
  chp_reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_async_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_sync_n)
  );

  chp_reset_sync u_ahb_rst_sync (
    .clk        (ahb_clk),
    .rst_async_n(ahb_rst_n),
    .test_mode  (test_mode),
    .rst_n      (ahb_rst_sync_n),
    .rst_early_n(ahb_rst_early_n)
  );

  // The core reset is also synchronized into the ahb_clk domain. Its
  // asynchronous assertion catches a core reset shorter than one ahb_clk
  // period, and it releases after the core logic has left reset.
  chp_reset_sync u_core_rst_view (
    .clk        (ahb_clk),
    .rst_async_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_ready_ahb)
  );

  // Each partition gets the core reset through one flop placed beside it and
  // registers it again inside. The top logic takes two flops, so that every
  // core_clk flop of the plane enters and leaves reset on the same edge.
  always_ff @(posedge core_clk) begin
    port_rst_n <= {NUM_PORTS{core_rst_sync_n}};
    top_rst_stage_n <= core_rst_sync_n;
    rst_n <= top_rst_stage_n;
  end

  // scan chains. Chain k of 0 to 4 runs west to east through the south row without port k,
  // through chain (k - p - 1) mod 5 of port p. Chain 5 + j runs through chain j of each north
  // port and chain 3 of port 5 + j. The layout puts a tail of the top's own flops before each
  // scan output, so that chains 0 to 8 are of one length.
  assign port_scan_in[0] = scan_in[4:1];
  assign port_scan_in[1] = {scan_in[0], port_scan_out[0][3:1]};
  assign port_scan_in[2] = {port_scan_out[0][0], port_scan_out[1][3:1]};
  assign port_scan_in[3] = {port_scan_out[1][0], port_scan_out[2][3:1]};
  assign port_scan_in[4] = {port_scan_out[2][0], port_scan_out[3][3:1]};
  assign scan_out[4:0] = {port_scan_out[3][0], port_scan_out[4]};
  assign port_scan_in[5] = {port_scan_out[5][0], scan_in[7:5]};
  assign port_scan_in[6] = {port_scan_out[6][1], port_scan_out[5][2:1], port_scan_out[5][3]};
  assign port_scan_in[7] = {port_scan_out[7][2], port_scan_out[6][2], port_scan_out[6][3], port_scan_out[6][0]};
  assign scan_out[7:5] = {port_scan_out[7][3], port_scan_out[7][1:0]};

  // top chains are stitched in the layout
  assign scan_out[9:8] = 2'b00;

  // request path
  chp_req_arb u_req_arb (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req_valid (req_valid),
    .req_opcode(req_opcode),
    .req_tag   (req_tag),
    .req_addr  (req_addr),
    .req_slot  (req_slot),
    .req_credit(req_credit),
    .arb_valid (arb_valid),
    .arb_opcode(arb_opcode),
    .arb_tag   (arb_tag),
    .arb_addr  (arb_addr),
    .arb_port  (arb_port),
    .arb_slot  (arb_slot),
    .arb_hold  (arb_hold)
  );

  chp_serializer u_serializer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .arb_valid      (arb_valid),
    .arb_opcode     (arb_opcode),
    .arb_tag        (arb_tag),
    .arb_addr       (arb_addr),
    .arb_port       (arb_port),
    .arb_slot       (arb_slot),
    .arb_hold       (arb_hold),
    .comp_valid     (comp_valid),
    .comp_txn       (comp_txn),
    .cmd_req_valid  (cmd_req_valid),
    .cmd_req_pend   (cmd_req_pend),
    .cmd_req_slot   (cmd_req_slot),
    .cmd_link_valid (cmd_link_valid),
    .cmd_link_slot  (cmd_link_slot),
    .cmd_link_port  (cmd_link_port),
    .cmd_link_next  (cmd_link_next),
    .cmd_wake_valid (cmd_wake_valid),
    .cmd_wake_slot  (cmd_wake_slot),
    .cmd_wake_txn   (cmd_wake_txn),
    .wake_valid     (wake_valid),
    .wake_txn       (wake_txn),
    .wake_opcode    (wake_opcode),
    .wake_tag       (wake_tag),
    .wake_addr      (wake_addr),
    .wake_next_valid(wake_next_valid),
    .wake_next_port (wake_next_port),
    .wake_next_slot (wake_next_slot),
    .bc_valid       (bc_valid),
    .bc_txn         (bc_txn),
    .bc_opcode      (bc_opcode),
    .bc_port        (bc_port),
    .bc_tag         (bc_tag),
    .bc_addr        (bc_addr),
    .ev_admitted    (ev_admitted),
    .ev_pended      (ev_pended),
    .ev_occupancy   (ev_occupancy)
  );

  chp_bcast u_bcast (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .bc_valid    (bc_valid),
    .bc_txn      (bc_txn),
    .bc_opcode   (bc_opcode),
    .bc_port     (bc_port),
    .bc_tag      (bc_tag),
    .bc_addr     (bc_addr),
    .fwd_valid   (fwd_valid),
    .fwd_fack    (fwd_fack),
    .fwd_txn     (fwd_txn),
    .fwd_opcode  (fwd_opcode),
    .fwd_src_port(fwd_src_port),
    .fwd_tag     (fwd_tag),
    .fwd_addr    (fwd_addr),
    .init_valid  (init_valid),
    .init_txn    (init_txn),
    .init_port   (init_port)
  );

  // response path
  chp_merge u_merge (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .init_valid     (init_valid),
    .init_txn       (init_txn),
    .init_port      (init_port),
    .srsp_valid     (srsp_valid),
    .srsp_txn       (srsp_txn),
    .srsp_state     (srsp_state),
    .srsp_data      (srsp_data),
    .mrsp_valid     (mrsp_valid),
    .mrsp_txn       (mrsp_txn),
    .mrsp_state     (mrsp_state),
    .mrsp_data_ports(mrsp_data_ports),
    .mrsp_illegal   (mrsp_illegal),
    .done_valid     (done_valid),
    .done_txn       (done_txn),
    .comp_valid     (comp_valid),
    .comp_txn       (comp_txn),
    .ev_illegal     (ev_illegal),
    .ev_illegal_txn (ev_illegal_txn),
    .ev_illegal_port(ev_illegal_port)
  );

  // crossbar
  chp_xbar_sched u_xbar_sched (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .xin_req        (xin_req),
    .xin_grant_valid(xin_grant_valid),
    .xin_grant_dest (xin_grant_dest),
    .xout_credit    (xout_credit),
    .sel_valid      (sel_valid),
    .sel_source     (sel_source),
    .line_count     (ev_lines)
  );

  chp_xbar u_xbar (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .sel_valid (sel_valid),
    .sel_source(sel_source),
    .xin_valid (xin_valid),
    .xin_data  (xin_data),
    .xin_perr  (xin_perr),
    .xin_ctl   (xin_ctl),
    .xout_valid(xout_valid),
    .xout_data (xout_data),
    .xout_perr (xout_perr),
    .xout_ctl  (xout_ctl)
  );

  // registers
  chp_ahb_slave u_ahb_slave (
    .clk       (ahb_clk),
    .rst_n     (ahb_rst_sync_n),
    .rst_early_n(ahb_rst_early_n),
    .core_ready(core_ready_ahb),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr[11:2]),
    .htrans    (ahb_htrans[1]),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .hs_req    (hs_req),
    .hs_addr   (hs_addr),
    .hs_write  (hs_write),
    .hs_wdata  (hs_wdata),
    .hs_ack    (hs_ack),
    .hs_rdata  (hs_rdata),
    .hs_error  (hs_error)
  );

  chp_csr u_csr (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .hs_req         (hs_req),
    .hs_addr        (hs_addr),
    .hs_write       (hs_write),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_rdata       (hs_rdata),
    .hs_error       (hs_error),
    .sts_err_parity (sts_err_parity),
    .sts_err_opcode (sts_err_opcode),
    .sts_err_idle   (sts_err_idle),
    .sts_err_txn    (sts_err_txn),
    .ev_admitted    (ev_admitted),
    .ev_pended      (ev_pended),
    .ev_occupancy   (ev_occupancy),
    .ev_illegal     (ev_illegal),
    .ev_illegal_txn (ev_illegal_txn),
    .ev_illegal_port(ev_illegal_port),
    .ev_lines       (ev_lines),
    .cfg_weight     (cfg_weight),
    .cfg_limit      (cfg_limit),
    .irq            (irq)
  );

  // partitions, ports 0 to 4 on the south row and 5 to 7 on the north row

  chp_port u_port0 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[0]),
    .lnk_rx_req_valid (lnk0_rx_req_valid),
    .lnk_rx_req_data  (lnk0_rx_req_data),
    .lnk_rx_req_credit(lnk0_rx_req_credit),
    .lnk_rx_rsp_valid (lnk0_rx_rsp_valid),
    .lnk_rx_rsp_data  (lnk0_rx_rsp_data),
    .lnk_rx_rsp_credit(lnk0_rx_rsp_credit),
    .lnk_rx_dat_valid (lnk0_rx_dat_valid),
    .lnk_rx_dat_data  (lnk0_rx_dat_data),
    .lnk_rx_dat_ctl   (lnk0_rx_dat_ctl),
    .lnk_rx_dat_credit(lnk0_rx_dat_credit),
    .lnk_tx_req_valid (lnk0_tx_req_valid),
    .lnk_tx_req_data  (lnk0_tx_req_data),
    .lnk_tx_req_credit(lnk0_tx_req_credit),
    .lnk_tx_rsp_valid (lnk0_tx_rsp_valid),
    .lnk_tx_rsp_data  (lnk0_tx_rsp_data),
    .lnk_tx_rsp_credit(lnk0_tx_rsp_credit),
    .lnk_tx_dat_valid (lnk0_tx_dat_valid),
    .lnk_tx_dat_data  (lnk0_tx_dat_data),
    .lnk_tx_dat_ctl   (lnk0_tx_dat_ctl),
    .lnk_tx_dat_credit(lnk0_tx_dat_credit),
    .lnk_ready        (lnk0_ready),
    .req_valid        (req_valid[0]),
    .req_opcode       (req_opcode[0]),
    .req_tag          (req_tag[0]),
    .req_addr         (req_addr[0]),
    .req_slot         (req_slot[0]),
    .req_credit       (req_credit[0]),
    .cmd_req_valid    (cmd_req_valid[0]),
    .cmd_req_pend     (cmd_req_pend),
    .cmd_req_slot     (cmd_req_slot),
    .cmd_link_valid   (cmd_link_valid[0]),
    .cmd_link_slot    (cmd_link_slot),
    .cmd_link_port    (cmd_link_port),
    .cmd_link_next    (cmd_link_next),
    .cmd_wake_valid   (cmd_wake_valid[0]),
    .cmd_wake_slot    (cmd_wake_slot),
    .cmd_wake_txn     (cmd_wake_txn),
    .wake_valid       (wake_valid[0]),
    .wake_txn         (wake_txn[0]),
    .wake_opcode      (wake_opcode[0]),
    .wake_tag         (wake_tag[0]),
    .wake_addr        (wake_addr[0]),
    .wake_next_valid  (wake_next_valid[0]),
    .wake_next_port   (wake_next_port[0]),
    .wake_next_slot   (wake_next_slot[0]),
    .fwd_valid        (fwd_valid[0]),
    .fwd_fack         (fwd_fack[0]),
    .fwd_txn          (fwd_txn[0]),
    .fwd_opcode       (fwd_opcode[0]),
    .fwd_src_port     (fwd_src_port[0]),
    .fwd_tag          (fwd_tag[0]),
    .fwd_addr         (fwd_addr[0]),
    .srsp_valid       (srsp_valid[0]),
    .srsp_txn         (srsp_txn[0]),
    .srsp_state       (srsp_state[0]),
    .srsp_data        (srsp_data[0]),
    .mrsp_valid       (mrsp_valid[0]),
    .mrsp_txn         (mrsp_txn),
    .mrsp_state       (mrsp_state),
    .mrsp_data_ports  (mrsp_data_ports),
    .mrsp_illegal     (mrsp_illegal),
    .done_valid       (done_valid[0]),
    .done_txn         (done_txn[0]),
    .xin_req          (xin_req[0]),
    .xin_grant_valid  (xin_grant_valid[0]),
    .xin_grant_dest   (xin_grant_dest[0]),
    .xin_valid        (xin_valid[0]),
    .xin_data         (xin_data[0]),
    .xin_perr         (xin_perr[0]),
    .xin_ctl          (xin_ctl[0]),
    .xout_valid       (xout_valid[0]),
    .xout_data        (xout_data[0]),
    .xout_perr        (xout_perr[0]),
    .xout_ctl         (xout_ctl[0]),
    .xout_credit      (xout_credit[0]),
    .cfg_weight       (cfg_weight),
    .cfg_limit        (cfg_limit),
    .sts_err_parity   (sts_err_parity[0]),
    .sts_err_opcode   (sts_err_opcode[0]),
    .sts_err_idle     (sts_err_idle[0]),
    .sts_err_txn      (sts_err_txn[0]),
    .sts_line_rx      (sts_line_rx[0]),
    .sts_req_rx       (sts_req_rx[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (port_scan_in[0]),
    .scan_out         (port_scan_out[0])
  );

  chp_port u_port1 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[1]),
    .lnk_rx_req_valid (lnk1_rx_req_valid),
    .lnk_rx_req_data  (lnk1_rx_req_data),
    .lnk_rx_req_credit(lnk1_rx_req_credit),
    .lnk_rx_rsp_valid (lnk1_rx_rsp_valid),
    .lnk_rx_rsp_data  (lnk1_rx_rsp_data),
    .lnk_rx_rsp_credit(lnk1_rx_rsp_credit),
    .lnk_rx_dat_valid (lnk1_rx_dat_valid),
    .lnk_rx_dat_data  (lnk1_rx_dat_data),
    .lnk_rx_dat_ctl   (lnk1_rx_dat_ctl),
    .lnk_rx_dat_credit(lnk1_rx_dat_credit),
    .lnk_tx_req_valid (lnk1_tx_req_valid),
    .lnk_tx_req_data  (lnk1_tx_req_data),
    .lnk_tx_req_credit(lnk1_tx_req_credit),
    .lnk_tx_rsp_valid (lnk1_tx_rsp_valid),
    .lnk_tx_rsp_data  (lnk1_tx_rsp_data),
    .lnk_tx_rsp_credit(lnk1_tx_rsp_credit),
    .lnk_tx_dat_valid (lnk1_tx_dat_valid),
    .lnk_tx_dat_data  (lnk1_tx_dat_data),
    .lnk_tx_dat_ctl   (lnk1_tx_dat_ctl),
    .lnk_tx_dat_credit(lnk1_tx_dat_credit),
    .lnk_ready        (lnk1_ready),
    .req_valid        (req_valid[1]),
    .req_opcode       (req_opcode[1]),
    .req_tag          (req_tag[1]),
    .req_addr         (req_addr[1]),
    .req_slot         (req_slot[1]),
    .req_credit       (req_credit[1]),
    .cmd_req_valid    (cmd_req_valid[1]),
    .cmd_req_pend     (cmd_req_pend),
    .cmd_req_slot     (cmd_req_slot),
    .cmd_link_valid   (cmd_link_valid[1]),
    .cmd_link_slot    (cmd_link_slot),
    .cmd_link_port    (cmd_link_port),
    .cmd_link_next    (cmd_link_next),
    .cmd_wake_valid   (cmd_wake_valid[1]),
    .cmd_wake_slot    (cmd_wake_slot),
    .cmd_wake_txn     (cmd_wake_txn),
    .wake_valid       (wake_valid[1]),
    .wake_txn         (wake_txn[1]),
    .wake_opcode      (wake_opcode[1]),
    .wake_tag         (wake_tag[1]),
    .wake_addr        (wake_addr[1]),
    .wake_next_valid  (wake_next_valid[1]),
    .wake_next_port   (wake_next_port[1]),
    .wake_next_slot   (wake_next_slot[1]),
    .fwd_valid        (fwd_valid[1]),
    .fwd_fack         (fwd_fack[1]),
    .fwd_txn          (fwd_txn[1]),
    .fwd_opcode       (fwd_opcode[1]),
    .fwd_src_port     (fwd_src_port[1]),
    .fwd_tag          (fwd_tag[1]),
    .fwd_addr         (fwd_addr[1]),
    .srsp_valid       (srsp_valid[1]),
    .srsp_txn         (srsp_txn[1]),
    .srsp_state       (srsp_state[1]),
    .srsp_data        (srsp_data[1]),
    .mrsp_valid       (mrsp_valid[1]),
    .mrsp_txn         (mrsp_txn),
    .mrsp_state       (mrsp_state),
    .mrsp_data_ports  (mrsp_data_ports),
    .mrsp_illegal     (mrsp_illegal),
    .done_valid       (done_valid[1]),
    .done_txn         (done_txn[1]),
    .xin_req          (xin_req[1]),
    .xin_grant_valid  (xin_grant_valid[1]),
    .xin_grant_dest   (xin_grant_dest[1]),
    .xin_valid        (xin_valid[1]),
    .xin_data         (xin_data[1]),
    .xin_perr         (xin_perr[1]),
    .xin_ctl          (xin_ctl[1]),
    .xout_valid       (xout_valid[1]),
    .xout_data        (xout_data[1]),
    .xout_perr        (xout_perr[1]),
    .xout_ctl         (xout_ctl[1]),
    .xout_credit      (xout_credit[1]),
    .cfg_weight       (cfg_weight),
    .cfg_limit        (cfg_limit),
    .sts_err_parity   (sts_err_parity[1]),
    .sts_err_opcode   (sts_err_opcode[1]),
    .sts_err_idle     (sts_err_idle[1]),
    .sts_err_txn      (sts_err_txn[1]),
    .sts_line_rx      (sts_line_rx[1]),
    .sts_req_rx       (sts_req_rx[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (port_scan_in[1]),
    .scan_out         (port_scan_out[1])
  );

  chp_port u_port2 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[2]),
    .lnk_rx_req_valid (lnk2_rx_req_valid),
    .lnk_rx_req_data  (lnk2_rx_req_data),
    .lnk_rx_req_credit(lnk2_rx_req_credit),
    .lnk_rx_rsp_valid (lnk2_rx_rsp_valid),
    .lnk_rx_rsp_data  (lnk2_rx_rsp_data),
    .lnk_rx_rsp_credit(lnk2_rx_rsp_credit),
    .lnk_rx_dat_valid (lnk2_rx_dat_valid),
    .lnk_rx_dat_data  (lnk2_rx_dat_data),
    .lnk_rx_dat_ctl   (lnk2_rx_dat_ctl),
    .lnk_rx_dat_credit(lnk2_rx_dat_credit),
    .lnk_tx_req_valid (lnk2_tx_req_valid),
    .lnk_tx_req_data  (lnk2_tx_req_data),
    .lnk_tx_req_credit(lnk2_tx_req_credit),
    .lnk_tx_rsp_valid (lnk2_tx_rsp_valid),
    .lnk_tx_rsp_data  (lnk2_tx_rsp_data),
    .lnk_tx_rsp_credit(lnk2_tx_rsp_credit),
    .lnk_tx_dat_valid (lnk2_tx_dat_valid),
    .lnk_tx_dat_data  (lnk2_tx_dat_data),
    .lnk_tx_dat_ctl   (lnk2_tx_dat_ctl),
    .lnk_tx_dat_credit(lnk2_tx_dat_credit),
    .lnk_ready        (lnk2_ready),
    .req_valid        (req_valid[2]),
    .req_opcode       (req_opcode[2]),
    .req_tag          (req_tag[2]),
    .req_addr         (req_addr[2]),
    .req_slot         (req_slot[2]),
    .req_credit       (req_credit[2]),
    .cmd_req_valid    (cmd_req_valid[2]),
    .cmd_req_pend     (cmd_req_pend),
    .cmd_req_slot     (cmd_req_slot),
    .cmd_link_valid   (cmd_link_valid[2]),
    .cmd_link_slot    (cmd_link_slot),
    .cmd_link_port    (cmd_link_port),
    .cmd_link_next    (cmd_link_next),
    .cmd_wake_valid   (cmd_wake_valid[2]),
    .cmd_wake_slot    (cmd_wake_slot),
    .cmd_wake_txn     (cmd_wake_txn),
    .wake_valid       (wake_valid[2]),
    .wake_txn         (wake_txn[2]),
    .wake_opcode      (wake_opcode[2]),
    .wake_tag         (wake_tag[2]),
    .wake_addr        (wake_addr[2]),
    .wake_next_valid  (wake_next_valid[2]),
    .wake_next_port   (wake_next_port[2]),
    .wake_next_slot   (wake_next_slot[2]),
    .fwd_valid        (fwd_valid[2]),
    .fwd_fack         (fwd_fack[2]),
    .fwd_txn          (fwd_txn[2]),
    .fwd_opcode       (fwd_opcode[2]),
    .fwd_src_port     (fwd_src_port[2]),
    .fwd_tag          (fwd_tag[2]),
    .fwd_addr         (fwd_addr[2]),
    .srsp_valid       (srsp_valid[2]),
    .srsp_txn         (srsp_txn[2]),
    .srsp_state       (srsp_state[2]),
    .srsp_data        (srsp_data[2]),
    .mrsp_valid       (mrsp_valid[2]),
    .mrsp_txn         (mrsp_txn),
    .mrsp_state       (mrsp_state),
    .mrsp_data_ports  (mrsp_data_ports),
    .mrsp_illegal     (mrsp_illegal),
    .done_valid       (done_valid[2]),
    .done_txn         (done_txn[2]),
    .xin_req          (xin_req[2]),
    .xin_grant_valid  (xin_grant_valid[2]),
    .xin_grant_dest   (xin_grant_dest[2]),
    .xin_valid        (xin_valid[2]),
    .xin_data         (xin_data[2]),
    .xin_perr         (xin_perr[2]),
    .xin_ctl          (xin_ctl[2]),
    .xout_valid       (xout_valid[2]),
    .xout_data        (xout_data[2]),
    .xout_perr        (xout_perr[2]),
    .xout_ctl         (xout_ctl[2]),
    .xout_credit      (xout_credit[2]),
    .cfg_weight       (cfg_weight),
    .cfg_limit        (cfg_limit),
    .sts_err_parity   (sts_err_parity[2]),
    .sts_err_opcode   (sts_err_opcode[2]),
    .sts_err_idle     (sts_err_idle[2]),
    .sts_err_txn      (sts_err_txn[2]),
    .sts_line_rx      (sts_line_rx[2]),
    .sts_req_rx       (sts_req_rx[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (port_scan_in[2]),
    .scan_out         (port_scan_out[2])
  );

  chp_port u_port3 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[3]),
    .lnk_rx_req_valid (lnk3_rx_req_valid),
    .lnk_rx_req_data  (lnk3_rx_req_data),
    .lnk_rx_req_credit(lnk3_rx_req_credit),
    .lnk_rx_rsp_valid (lnk3_rx_rsp_valid),
    .lnk_rx_rsp_data  (lnk3_rx_rsp_data),
    .lnk_rx_rsp_credit(lnk3_rx_rsp_credit),
    .lnk_rx_dat_valid (lnk3_rx_dat_valid),
    .lnk_rx_dat_data  (lnk3_rx_dat_data),
    .lnk_rx_dat_ctl   (lnk3_rx_dat_ctl),
    .lnk_rx_dat_credit(lnk3_rx_dat_credit),
    .lnk_tx_req_valid (lnk3_tx_req_valid),
    .lnk_tx_req_data  (lnk3_tx_req_data),
    .lnk_tx_req_credit(lnk3_tx_req_credit),
    .lnk_tx_rsp_valid (lnk3_tx_rsp_valid),
    .lnk_tx_rsp_data  (lnk3_tx_rsp_data),
    .lnk_tx_rsp_credit(lnk3_tx_rsp_credit),
    .lnk_tx_dat_valid (lnk3_tx_dat_valid),
    .lnk_tx_dat_data  (lnk3_tx_dat_data),
    .lnk_tx_dat_ctl   (lnk3_tx_dat_ctl),
    .lnk_tx_dat_credit(lnk3_tx_dat_credit),
    .lnk_ready        (lnk3_ready),
    .req_valid        (req_valid[3]),
    .req_opcode       (req_opcode[3]),
    .req_tag          (req_tag[3]),
    .req_addr         (req_addr[3]),
    .req_slot         (req_slot[3]),
    .req_credit       (req_credit[3]),
    .cmd_req_valid    (cmd_req_valid[3]),
    .cmd_req_pend     (cmd_req_pend),
    .cmd_req_slot     (cmd_req_slot),
    .cmd_link_valid   (cmd_link_valid[3]),
    .cmd_link_slot    (cmd_link_slot),
    .cmd_link_port    (cmd_link_port),
    .cmd_link_next    (cmd_link_next),
    .cmd_wake_valid   (cmd_wake_valid[3]),
    .cmd_wake_slot    (cmd_wake_slot),
    .cmd_wake_txn     (cmd_wake_txn),
    .wake_valid       (wake_valid[3]),
    .wake_txn         (wake_txn[3]),
    .wake_opcode      (wake_opcode[3]),
    .wake_tag         (wake_tag[3]),
    .wake_addr        (wake_addr[3]),
    .wake_next_valid  (wake_next_valid[3]),
    .wake_next_port   (wake_next_port[3]),
    .wake_next_slot   (wake_next_slot[3]),
    .fwd_valid        (fwd_valid[3]),
    .fwd_fack         (fwd_fack[3]),
    .fwd_txn          (fwd_txn[3]),
    .fwd_opcode       (fwd_opcode[3]),
    .fwd_src_port     (fwd_src_port[3]),
    .fwd_tag          (fwd_tag[3]),
    .fwd_addr         (fwd_addr[3]),
    .srsp_valid       (srsp_valid[3]),
    .srsp_txn         (srsp_txn[3]),
    .srsp_state       (srsp_state[3]),
    .srsp_data        (srsp_data[3]),
    .mrsp_valid       (mrsp_valid[3]),
    .mrsp_txn         (mrsp_txn),
    .mrsp_state       (mrsp_state),
    .mrsp_data_ports  (mrsp_data_ports),
    .mrsp_illegal     (mrsp_illegal),
    .done_valid       (done_valid[3]),
    .done_txn         (done_txn[3]),
    .xin_req          (xin_req[3]),
    .xin_grant_valid  (xin_grant_valid[3]),
    .xin_grant_dest   (xin_grant_dest[3]),
    .xin_valid        (xin_valid[3]),
    .xin_data         (xin_data[3]),
    .xin_perr         (xin_perr[3]),
    .xin_ctl          (xin_ctl[3]),
    .xout_valid       (xout_valid[3]),
    .xout_data        (xout_data[3]),
    .xout_perr        (xout_perr[3]),
    .xout_ctl         (xout_ctl[3]),
    .xout_credit      (xout_credit[3]),
    .cfg_weight       (cfg_weight),
    .cfg_limit        (cfg_limit),
    .sts_err_parity   (sts_err_parity[3]),
    .sts_err_opcode   (sts_err_opcode[3]),
    .sts_err_idle     (sts_err_idle[3]),
    .sts_err_txn      (sts_err_txn[3]),
    .sts_line_rx      (sts_line_rx[3]),
    .sts_req_rx       (sts_req_rx[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (port_scan_in[3]),
    .scan_out         (port_scan_out[3])
  );

  chp_port u_port4 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[4]),
    .lnk_rx_req_valid (lnk4_rx_req_valid),
    .lnk_rx_req_data  (lnk4_rx_req_data),
    .lnk_rx_req_credit(lnk4_rx_req_credit),
    .lnk_rx_rsp_valid (lnk4_rx_rsp_valid),
    .lnk_rx_rsp_data  (lnk4_rx_rsp_data),
    .lnk_rx_rsp_credit(lnk4_rx_rsp_credit),
    .lnk_rx_dat_valid (lnk4_rx_dat_valid),
    .lnk_rx_dat_data  (lnk4_rx_dat_data),
    .lnk_rx_dat_ctl   (lnk4_rx_dat_ctl),
    .lnk_rx_dat_credit(lnk4_rx_dat_credit),
    .lnk_tx_req_valid (lnk4_tx_req_valid),
    .lnk_tx_req_data  (lnk4_tx_req_data),
    .lnk_tx_req_credit(lnk4_tx_req_credit),
    .lnk_tx_rsp_valid (lnk4_tx_rsp_valid),
    .lnk_tx_rsp_data  (lnk4_tx_rsp_data),
    .lnk_tx_rsp_credit(lnk4_tx_rsp_credit),
    .lnk_tx_dat_valid (lnk4_tx_dat_valid),
    .lnk_tx_dat_data  (lnk4_tx_dat_data),
    .lnk_tx_dat_ctl   (lnk4_tx_dat_ctl),
    .lnk_tx_dat_credit(lnk4_tx_dat_credit),
    .lnk_ready        (lnk4_ready),
    .req_valid        (req_valid[4]),
    .req_opcode       (req_opcode[4]),
    .req_tag          (req_tag[4]),
    .req_addr         (req_addr[4]),
    .req_slot         (req_slot[4]),
    .req_credit       (req_credit[4]),
    .cmd_req_valid    (cmd_req_valid[4]),
    .cmd_req_pend     (cmd_req_pend),
    .cmd_req_slot     (cmd_req_slot),
    .cmd_link_valid   (cmd_link_valid[4]),
    .cmd_link_slot    (cmd_link_slot),
    .cmd_link_port    (cmd_link_port),
    .cmd_link_next    (cmd_link_next),
    .cmd_wake_valid   (cmd_wake_valid[4]),
    .cmd_wake_slot    (cmd_wake_slot),
    .cmd_wake_txn     (cmd_wake_txn),
    .wake_valid       (wake_valid[4]),
    .wake_txn         (wake_txn[4]),
    .wake_opcode      (wake_opcode[4]),
    .wake_tag         (wake_tag[4]),
    .wake_addr        (wake_addr[4]),
    .wake_next_valid  (wake_next_valid[4]),
    .wake_next_port   (wake_next_port[4]),
    .wake_next_slot   (wake_next_slot[4]),
    .fwd_valid        (fwd_valid[4]),
    .fwd_fack         (fwd_fack[4]),
    .fwd_txn          (fwd_txn[4]),
    .fwd_opcode       (fwd_opcode[4]),
    .fwd_src_port     (fwd_src_port[4]),
    .fwd_tag          (fwd_tag[4]),
    .fwd_addr         (fwd_addr[4]),
    .srsp_valid       (srsp_valid[4]),
    .srsp_txn         (srsp_txn[4]),
    .srsp_state       (srsp_state[4]),
    .srsp_data        (srsp_data[4]),
    .mrsp_valid       (mrsp_valid[4]),
    .mrsp_txn         (mrsp_txn),
    .mrsp_state       (mrsp_state),
    .mrsp_data_ports  (mrsp_data_ports),
    .mrsp_illegal     (mrsp_illegal),
    .done_valid       (done_valid[4]),
    .done_txn         (done_txn[4]),
    .xin_req          (xin_req[4]),
    .xin_grant_valid  (xin_grant_valid[4]),
    .xin_grant_dest   (xin_grant_dest[4]),
    .xin_valid        (xin_valid[4]),
    .xin_data         (xin_data[4]),
    .xin_perr         (xin_perr[4]),
    .xin_ctl          (xin_ctl[4]),
    .xout_valid       (xout_valid[4]),
    .xout_data        (xout_data[4]),
    .xout_perr        (xout_perr[4]),
    .xout_ctl         (xout_ctl[4]),
    .xout_credit      (xout_credit[4]),
    .cfg_weight       (cfg_weight),
    .cfg_limit        (cfg_limit),
    .sts_err_parity   (sts_err_parity[4]),
    .sts_err_opcode   (sts_err_opcode[4]),
    .sts_err_idle     (sts_err_idle[4]),
    .sts_err_txn      (sts_err_txn[4]),
    .sts_line_rx      (sts_line_rx[4]),
    .sts_req_rx       (sts_req_rx[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (port_scan_in[4]),
    .scan_out         (port_scan_out[4])
  );

  chp_port u_port5 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[5]),
    .lnk_rx_req_valid (lnk5_rx_req_valid),
    .lnk_rx_req_data  (lnk5_rx_req_data),
    .lnk_rx_req_credit(lnk5_rx_req_credit),
    .lnk_rx_rsp_valid (lnk5_rx_rsp_valid),
    .lnk_rx_rsp_data  (lnk5_rx_rsp_data),
    .lnk_rx_rsp_credit(lnk5_rx_rsp_credit),
    .lnk_rx_dat_valid (lnk5_rx_dat_valid),
    .lnk_rx_dat_data  (lnk5_rx_dat_data),
    .lnk_rx_dat_ctl   (lnk5_rx_dat_ctl),
    .lnk_rx_dat_credit(lnk5_rx_dat_credit),
    .lnk_tx_req_valid (lnk5_tx_req_valid),
    .lnk_tx_req_data  (lnk5_tx_req_data),
    .lnk_tx_req_credit(lnk5_tx_req_credit),
    .lnk_tx_rsp_valid (lnk5_tx_rsp_valid),
    .lnk_tx_rsp_data  (lnk5_tx_rsp_data),
    .lnk_tx_rsp_credit(lnk5_tx_rsp_credit),
    .lnk_tx_dat_valid (lnk5_tx_dat_valid),
    .lnk_tx_dat_data  (lnk5_tx_dat_data),
    .lnk_tx_dat_ctl   (lnk5_tx_dat_ctl),
    .lnk_tx_dat_credit(lnk5_tx_dat_credit),
    .lnk_ready        (lnk5_ready),
    .req_valid        (req_valid[5]),
    .req_opcode       (req_opcode[5]),
    .req_tag          (req_tag[5]),
    .req_addr         (req_addr[5]),
    .req_slot         (req_slot[5]),
    .req_credit       (req_credit[5]),
    .cmd_req_valid    (cmd_req_valid[5]),
    .cmd_req_pend     (cmd_req_pend),
    .cmd_req_slot     (cmd_req_slot),
    .cmd_link_valid   (cmd_link_valid[5]),
    .cmd_link_slot    (cmd_link_slot),
    .cmd_link_port    (cmd_link_port),
    .cmd_link_next    (cmd_link_next),
    .cmd_wake_valid   (cmd_wake_valid[5]),
    .cmd_wake_slot    (cmd_wake_slot),
    .cmd_wake_txn     (cmd_wake_txn),
    .wake_valid       (wake_valid[5]),
    .wake_txn         (wake_txn[5]),
    .wake_opcode      (wake_opcode[5]),
    .wake_tag         (wake_tag[5]),
    .wake_addr        (wake_addr[5]),
    .wake_next_valid  (wake_next_valid[5]),
    .wake_next_port   (wake_next_port[5]),
    .wake_next_slot   (wake_next_slot[5]),
    .fwd_valid        (fwd_valid[5]),
    .fwd_fack         (fwd_fack[5]),
    .fwd_txn          (fwd_txn[5]),
    .fwd_opcode       (fwd_opcode[5]),
    .fwd_src_port     (fwd_src_port[5]),
    .fwd_tag          (fwd_tag[5]),
    .fwd_addr         (fwd_addr[5]),
    .srsp_valid       (srsp_valid[5]),
    .srsp_txn         (srsp_txn[5]),
    .srsp_state       (srsp_state[5]),
    .srsp_data        (srsp_data[5]),
    .mrsp_valid       (mrsp_valid[5]),
    .mrsp_txn         (mrsp_txn),
    .mrsp_state       (mrsp_state),
    .mrsp_data_ports  (mrsp_data_ports),
    .mrsp_illegal     (mrsp_illegal),
    .done_valid       (done_valid[5]),
    .done_txn         (done_txn[5]),
    .xin_req          (xin_req[5]),
    .xin_grant_valid  (xin_grant_valid[5]),
    .xin_grant_dest   (xin_grant_dest[5]),
    .xin_valid        (xin_valid[5]),
    .xin_data         (xin_data[5]),
    .xin_perr         (xin_perr[5]),
    .xin_ctl          (xin_ctl[5]),
    .xout_valid       (xout_valid[5]),
    .xout_data        (xout_data[5]),
    .xout_perr        (xout_perr[5]),
    .xout_ctl         (xout_ctl[5]),
    .xout_credit      (xout_credit[5]),
    .cfg_weight       (cfg_weight),
    .cfg_limit        (cfg_limit),
    .sts_err_parity   (sts_err_parity[5]),
    .sts_err_opcode   (sts_err_opcode[5]),
    .sts_err_idle     (sts_err_idle[5]),
    .sts_err_txn      (sts_err_txn[5]),
    .sts_line_rx      (sts_line_rx[5]),
    .sts_req_rx       (sts_req_rx[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (port_scan_in[5]),
    .scan_out         (port_scan_out[5])
  );

  chp_port u_port6 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[6]),
    .lnk_rx_req_valid (lnk6_rx_req_valid),
    .lnk_rx_req_data  (lnk6_rx_req_data),
    .lnk_rx_req_credit(lnk6_rx_req_credit),
    .lnk_rx_rsp_valid (lnk6_rx_rsp_valid),
    .lnk_rx_rsp_data  (lnk6_rx_rsp_data),
    .lnk_rx_rsp_credit(lnk6_rx_rsp_credit),
    .lnk_rx_dat_valid (lnk6_rx_dat_valid),
    .lnk_rx_dat_data  (lnk6_rx_dat_data),
    .lnk_rx_dat_ctl   (lnk6_rx_dat_ctl),
    .lnk_rx_dat_credit(lnk6_rx_dat_credit),
    .lnk_tx_req_valid (lnk6_tx_req_valid),
    .lnk_tx_req_data  (lnk6_tx_req_data),
    .lnk_tx_req_credit(lnk6_tx_req_credit),
    .lnk_tx_rsp_valid (lnk6_tx_rsp_valid),
    .lnk_tx_rsp_data  (lnk6_tx_rsp_data),
    .lnk_tx_rsp_credit(lnk6_tx_rsp_credit),
    .lnk_tx_dat_valid (lnk6_tx_dat_valid),
    .lnk_tx_dat_data  (lnk6_tx_dat_data),
    .lnk_tx_dat_ctl   (lnk6_tx_dat_ctl),
    .lnk_tx_dat_credit(lnk6_tx_dat_credit),
    .lnk_ready        (lnk6_ready),
    .req_valid        (req_valid[6]),
    .req_opcode       (req_opcode[6]),
    .req_tag          (req_tag[6]),
    .req_addr         (req_addr[6]),
    .req_slot         (req_slot[6]),
    .req_credit       (req_credit[6]),
    .cmd_req_valid    (cmd_req_valid[6]),
    .cmd_req_pend     (cmd_req_pend),
    .cmd_req_slot     (cmd_req_slot),
    .cmd_link_valid   (cmd_link_valid[6]),
    .cmd_link_slot    (cmd_link_slot),
    .cmd_link_port    (cmd_link_port),
    .cmd_link_next    (cmd_link_next),
    .cmd_wake_valid   (cmd_wake_valid[6]),
    .cmd_wake_slot    (cmd_wake_slot),
    .cmd_wake_txn     (cmd_wake_txn),
    .wake_valid       (wake_valid[6]),
    .wake_txn         (wake_txn[6]),
    .wake_opcode      (wake_opcode[6]),
    .wake_tag         (wake_tag[6]),
    .wake_addr        (wake_addr[6]),
    .wake_next_valid  (wake_next_valid[6]),
    .wake_next_port   (wake_next_port[6]),
    .wake_next_slot   (wake_next_slot[6]),
    .fwd_valid        (fwd_valid[6]),
    .fwd_fack         (fwd_fack[6]),
    .fwd_txn          (fwd_txn[6]),
    .fwd_opcode       (fwd_opcode[6]),
    .fwd_src_port     (fwd_src_port[6]),
    .fwd_tag          (fwd_tag[6]),
    .fwd_addr         (fwd_addr[6]),
    .srsp_valid       (srsp_valid[6]),
    .srsp_txn         (srsp_txn[6]),
    .srsp_state       (srsp_state[6]),
    .srsp_data        (srsp_data[6]),
    .mrsp_valid       (mrsp_valid[6]),
    .mrsp_txn         (mrsp_txn),
    .mrsp_state       (mrsp_state),
    .mrsp_data_ports  (mrsp_data_ports),
    .mrsp_illegal     (mrsp_illegal),
    .done_valid       (done_valid[6]),
    .done_txn         (done_txn[6]),
    .xin_req          (xin_req[6]),
    .xin_grant_valid  (xin_grant_valid[6]),
    .xin_grant_dest   (xin_grant_dest[6]),
    .xin_valid        (xin_valid[6]),
    .xin_data         (xin_data[6]),
    .xin_perr         (xin_perr[6]),
    .xin_ctl          (xin_ctl[6]),
    .xout_valid       (xout_valid[6]),
    .xout_data        (xout_data[6]),
    .xout_perr        (xout_perr[6]),
    .xout_ctl         (xout_ctl[6]),
    .xout_credit      (xout_credit[6]),
    .cfg_weight       (cfg_weight),
    .cfg_limit        (cfg_limit),
    .sts_err_parity   (sts_err_parity[6]),
    .sts_err_opcode   (sts_err_opcode[6]),
    .sts_err_idle     (sts_err_idle[6]),
    .sts_err_txn      (sts_err_txn[6]),
    .sts_line_rx      (sts_line_rx[6]),
    .sts_req_rx       (sts_req_rx[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (port_scan_in[6]),
    .scan_out         (port_scan_out[6])
  );

  chp_port u_port7 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[7]),
    .lnk_rx_req_valid (lnk7_rx_req_valid),
    .lnk_rx_req_data  (lnk7_rx_req_data),
    .lnk_rx_req_credit(lnk7_rx_req_credit),
    .lnk_rx_rsp_valid (lnk7_rx_rsp_valid),
    .lnk_rx_rsp_data  (lnk7_rx_rsp_data),
    .lnk_rx_rsp_credit(lnk7_rx_rsp_credit),
    .lnk_rx_dat_valid (lnk7_rx_dat_valid),
    .lnk_rx_dat_data  (lnk7_rx_dat_data),
    .lnk_rx_dat_ctl   (lnk7_rx_dat_ctl),
    .lnk_rx_dat_credit(lnk7_rx_dat_credit),
    .lnk_tx_req_valid (lnk7_tx_req_valid),
    .lnk_tx_req_data  (lnk7_tx_req_data),
    .lnk_tx_req_credit(lnk7_tx_req_credit),
    .lnk_tx_rsp_valid (lnk7_tx_rsp_valid),
    .lnk_tx_rsp_data  (lnk7_tx_rsp_data),
    .lnk_tx_rsp_credit(lnk7_tx_rsp_credit),
    .lnk_tx_dat_valid (lnk7_tx_dat_valid),
    .lnk_tx_dat_data  (lnk7_tx_dat_data),
    .lnk_tx_dat_ctl   (lnk7_tx_dat_ctl),
    .lnk_tx_dat_credit(lnk7_tx_dat_credit),
    .lnk_ready        (lnk7_ready),
    .req_valid        (req_valid[7]),
    .req_opcode       (req_opcode[7]),
    .req_tag          (req_tag[7]),
    .req_addr         (req_addr[7]),
    .req_slot         (req_slot[7]),
    .req_credit       (req_credit[7]),
    .cmd_req_valid    (cmd_req_valid[7]),
    .cmd_req_pend     (cmd_req_pend),
    .cmd_req_slot     (cmd_req_slot),
    .cmd_link_valid   (cmd_link_valid[7]),
    .cmd_link_slot    (cmd_link_slot),
    .cmd_link_port    (cmd_link_port),
    .cmd_link_next    (cmd_link_next),
    .cmd_wake_valid   (cmd_wake_valid[7]),
    .cmd_wake_slot    (cmd_wake_slot),
    .cmd_wake_txn     (cmd_wake_txn),
    .wake_valid       (wake_valid[7]),
    .wake_txn         (wake_txn[7]),
    .wake_opcode      (wake_opcode[7]),
    .wake_tag         (wake_tag[7]),
    .wake_addr        (wake_addr[7]),
    .wake_next_valid  (wake_next_valid[7]),
    .wake_next_port   (wake_next_port[7]),
    .wake_next_slot   (wake_next_slot[7]),
    .fwd_valid        (fwd_valid[7]),
    .fwd_fack         (fwd_fack[7]),
    .fwd_txn          (fwd_txn[7]),
    .fwd_opcode       (fwd_opcode[7]),
    .fwd_src_port     (fwd_src_port[7]),
    .fwd_tag          (fwd_tag[7]),
    .fwd_addr         (fwd_addr[7]),
    .srsp_valid       (srsp_valid[7]),
    .srsp_txn         (srsp_txn[7]),
    .srsp_state       (srsp_state[7]),
    .srsp_data        (srsp_data[7]),
    .mrsp_valid       (mrsp_valid[7]),
    .mrsp_txn         (mrsp_txn),
    .mrsp_state       (mrsp_state),
    .mrsp_data_ports  (mrsp_data_ports),
    .mrsp_illegal     (mrsp_illegal),
    .done_valid       (done_valid[7]),
    .done_txn         (done_txn[7]),
    .xin_req          (xin_req[7]),
    .xin_grant_valid  (xin_grant_valid[7]),
    .xin_grant_dest   (xin_grant_dest[7]),
    .xin_valid        (xin_valid[7]),
    .xin_data         (xin_data[7]),
    .xin_perr         (xin_perr[7]),
    .xin_ctl          (xin_ctl[7]),
    .xout_valid       (xout_valid[7]),
    .xout_data        (xout_data[7]),
    .xout_perr        (xout_perr[7]),
    .xout_ctl         (xout_ctl[7]),
    .xout_credit      (xout_credit[7]),
    .cfg_weight       (cfg_weight),
    .cfg_limit        (cfg_limit),
    .sts_err_parity   (sts_err_parity[7]),
    .sts_err_opcode   (sts_err_opcode[7]),
    .sts_err_idle     (sts_err_idle[7]),
    .sts_err_txn      (sts_err_txn[7]),
    .sts_line_rx      (sts_line_rx[7]),
    .sts_req_rx       (sts_req_rx[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (port_scan_in[7]),
    .scan_out         (port_scan_out[7])
  );

endmodule
