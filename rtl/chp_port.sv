module chp_port
  import chp_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // link receive
  input  logic                        lnk_rx_req_valid,
  input  logic [REQ_W-1:0]            lnk_rx_req_data,
  output logic                        lnk_rx_req_credit,
  input  logic                        lnk_rx_rsp_valid,
  input  logic [RSP_W-1:0]            lnk_rx_rsp_data,
  output logic                        lnk_rx_rsp_credit,
  input  logic                        lnk_rx_dat_valid,
  input  logic [DAT_W-1:0]            lnk_rx_dat_data,
  input  logic [CTL_W-1:0]            lnk_rx_dat_ctl,
  output logic                        lnk_rx_dat_credit,

  // link transmit
  output logic                        lnk_tx_req_valid,
  output logic [REQ_W-1:0]            lnk_tx_req_data,
  input  logic                        lnk_tx_req_credit,
  output logic                        lnk_tx_rsp_valid,
  output logic [RSP_W-1:0]            lnk_tx_rsp_data,
  input  logic                        lnk_tx_rsp_credit,
  output logic                        lnk_tx_dat_valid,
  output logic [DAT_W-1:0]            lnk_tx_dat_data,
  output logic [CTL_W-1:0]            lnk_tx_dat_ctl,
  input  logic                        lnk_tx_dat_credit,
  output logic                        lnk_ready,

  // request offer
  output logic                        req_valid,
  output logic [OPC_W-1:0]            req_opcode,
  output logic [TAG_W-1:0]            req_tag,
  output logic [ADDR_W-1:0]           req_addr,
  output logic [SLOT_W-1:0]           req_slot,
  input  logic                        req_credit,

  // pend, link and wake commands
  input  logic                        cmd_req_valid,
  input  logic                        cmd_req_pend,
  input  logic [SLOT_W-1:0]           cmd_req_slot,
  input  logic                        cmd_link_valid,
  input  logic [SLOT_W-1:0]           cmd_link_slot,
  input  logic [PORT_W-1:0]           cmd_link_port,
  input  logic [SLOT_W-1:0]           cmd_link_next,
  input  logic                        cmd_wake_valid,
  input  logic [SLOT_W-1:0]           cmd_wake_slot,
  input  logic [TXN_W-1:0]            cmd_wake_txn,

  // woken request
  output logic                        wake_valid,
  output logic [TXN_W-1:0]            wake_txn,
  output logic [OPC_W-1:0]            wake_opcode,
  output logic [TAG_W-1:0]            wake_tag,
  output logic [ADDR_W-1:0]           wake_addr,
  output logic                        wake_next_valid,
  output logic [PORT_W-1:0]           wake_next_port,
  output logic [SLOT_W-1:0]           wake_next_slot,

  // forwarded request and acknowledgement
  input  logic                        fwd_valid,
  input  logic                        fwd_fack,
  input  logic [TXN_W-1:0]            fwd_txn,
  input  logic [OPC_W-1:0]            fwd_opcode,
  input  logic [PORT_W-1:0]           fwd_src_port,
  input  logic [TAG_W-1:0]            fwd_tag,
  input  logic [ADDR_W-1:0]           fwd_addr,

  // snoop response to the merge unit
  output logic                        srsp_valid,
  output logic [TXN_W-1:0]            srsp_txn,
  output logic [2:0]                  srsp_state,
  output logic                        srsp_data,

  // merged response
  input  logic                        mrsp_valid,
  input  logic [TXN_W-1:0]            mrsp_txn,
  input  logic [2:0]                  mrsp_state,
  input  logic [NUM_PORTS-1:0]        mrsp_data_ports,
  input  logic                        mrsp_illegal,

  // requester finished
  output logic                        done_valid,
  output logic [TXN_W-1:0]            done_txn,

  // crossbar source
  output logic [NUM_PORTS-1:0]        xin_req,
  input  logic                        xin_grant_valid,
  input  logic [PORT_W-1:0]           xin_grant_dest,
  output logic                        xin_valid,
  output logic [BEAT_W-1:0]           xin_data,
  output logic                        xin_perr,
  output logic [CTL_W-1:0]            xin_ctl,

  // crossbar sink
  input  logic                        xout_valid,
  input  logic [BEAT_W-1:0]           xout_data,
  input  logic                        xout_perr,
  input  logic [CTL_W-1:0]            xout_ctl,
  output logic                        xout_credit,

  // settings and status
  input  logic [4*NUM_PORTS-1:0]      cfg_weight,
  input  logic [3:0]                  cfg_limit,
  output logic                        sts_err_parity,
  output logic                        sts_err_opcode,
  output logic                        sts_err_idle,
  output logic [TXN_W-1:0]            sts_err_txn,
  output logic                        sts_line_rx,
  output logic                        sts_req_rx,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

endmodule
