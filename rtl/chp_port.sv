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

  // registered reset and link ready
  logic reset_n;
  logic reset;
  logic link_enable;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  assign reset = ~reset_n;

  // link_enable is ready as the socket saw it when it drove the inputs now in the input registers
  always_ff @(posedge core_clk) begin
    if (reset) begin
      lnk_ready <= 1'b0;
      link_enable <= 1'b0;
    end else begin
      lnk_ready <= 1'b1;
      link_enable <= lnk_ready;
    end
  end

  assign scan_out = '0;

  // link receive
  logic              rx_request_valid;
  logic [REQ_W-1:0]  rx_request_data;
  logic              rx_response_valid;
  logic [RSP_W-1:0]  rx_response_data;
  logic              rx_beat_valid;
  logic [BEAT_W-1:0] rx_beat_data;
  logic [CTL_W-1:0]  rx_beat_ctl;
  logic              rx_beat_perr;
  logic              request_release;
  logic              error_release;
  logic              line_release;

  chp_port_rx u_rx (
    .clk              (core_clk),
    .reset            (reset),
    .ready            (lnk_ready),
    .link_enable      (link_enable),
    .lnk_rx_req_valid (lnk_rx_req_valid),
    .lnk_rx_req_data  (lnk_rx_req_data),
    .lnk_rx_req_credit(lnk_rx_req_credit),
    .lnk_rx_rsp_valid (lnk_rx_rsp_valid),
    .lnk_rx_rsp_data  (lnk_rx_rsp_data),
    .lnk_rx_rsp_credit(lnk_rx_rsp_credit),
    .lnk_rx_dat_valid (lnk_rx_dat_valid),
    .lnk_rx_dat_data  (lnk_rx_dat_data),
    .lnk_rx_dat_ctl   (lnk_rx_dat_ctl),
    .lnk_rx_dat_credit(lnk_rx_dat_credit),
    .request_release  (request_release),
    .line_release     (line_release),
    .request_valid    (rx_request_valid),
    .request_data     (rx_request_data),
    .response_valid   (rx_response_valid),
    .response_data    (rx_response_data),
    .beat_valid       (rx_beat_valid),
    .beat_data        (rx_beat_data),
    .beat_ctl         (rx_beat_ctl),
    .beat_perr        (rx_beat_perr),
    .sts_err_parity   (sts_err_parity)
  );

  // request queue and pended-request store
  logic              reserve;
  logic [SLOT_W-1:0] alloc_slot;
  logic [SLOT_W:0]   free_count;
  logic              error_push;
  logic [TAG_W-1:0]  error_tag;
  logic              store_valid;
  logic [SLOT_W-1:0] store_slot;
  logic [OPC_W-1:0]  store_opcode;
  logic [TAG_W-1:0]  store_tag;
  logic [ADDR_W-1:0] store_addr;
  logic              read_request;
  logic [SLOT_W-1:0] read_slot;
  logic              read_grant;
  logic [OPC_W+TAG_W+ADDR_W-1:0] read_data;

  chp_port_reqq u_reqq (
    .clk            (core_clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .request_valid  (rx_request_valid),
    .request_data   (rx_request_data),
    .alloc_slot     (alloc_slot),
    .free_count     (free_count),
    .reserve        (reserve),
    .store_valid    (store_valid),
    .store_slot     (store_slot),
    .store_opcode   (store_opcode),
    .store_tag      (store_tag),
    .store_addr     (store_addr),
    .read_request   (read_request),
    .read_slot      (read_slot),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .request_release(request_release),
    .error_release  (error_release),
    .error_push     (error_push),
    .error_tag      (error_tag),
    .req_valid      (req_valid),
    .req_opcode     (req_opcode),
    .req_tag        (req_tag),
    .req_addr       (req_addr),
    .req_slot       (req_slot),
    .req_credit     (req_credit),
    .sts_req_rx     (sts_req_rx),
    .sts_err_opcode (sts_err_opcode)
  );

  chp_port_pend u_pend (
    .clk            (core_clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .alloc_slot     (alloc_slot),
    .free_count     (free_count),
    .reserve        (reserve),
    .read_request   (read_request),
    .read_slot      (read_slot),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .store_valid    (store_valid),
    .store_slot     (store_slot),
    .store_opcode   (store_opcode),
    .store_tag      (store_tag),
    .store_addr     (store_addr),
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
    .wake_next_slot (wake_next_slot)
  );

  // scoreboard
  logic              tx_request_valid;
  logic [REQ_W-1:0]  tx_request_data;
  logic              tx_request_take;
  logic              tx_response_valid;
  logic [RSP_W-1:0]  tx_response_data;
  logic              tx_response_take;

  chp_port_sb u_sb (
    .clk              (core_clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .fwd_valid        (fwd_valid),
    .fwd_fack         (fwd_fack),
    .fwd_txn          (fwd_txn),
    .fwd_opcode       (fwd_opcode),
    .fwd_src_port     (fwd_src_port),
    .fwd_tag          (fwd_tag),
    .fwd_addr         (fwd_addr),
    .mrsp_valid       (mrsp_valid),
    .mrsp_txn         (mrsp_txn),
    .mrsp_state       (mrsp_state),
    .mrsp_data_ports  (mrsp_data_ports),
    .mrsp_illegal     (mrsp_illegal),
    .response_valid   (rx_response_valid),
    .response_data    (rx_response_data),
    .error_push       (error_push),
    .error_tag        (error_tag),
    .error_release    (error_release),
    .tx_request_valid (tx_request_valid),
    .tx_request_data  (tx_request_data),
    .tx_request_take  (tx_request_take),
    .tx_response_valid(tx_response_valid),
    .tx_response_data (tx_response_data),
    .tx_response_take (tx_response_take),
    .srsp_valid       (srsp_valid),
    .srsp_txn         (srsp_txn),
    .srsp_state       (srsp_state),
    .srsp_data        (srsp_data),
    .done_valid       (done_valid),
    .done_txn         (done_txn),
    .sts_err_idle     (sts_err_idle),
    .sts_err_txn      (sts_err_txn)
  );

  // ingress data buffer
  chp_port_ibuf u_ibuf (
    .clk            (core_clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .beat_valid     (rx_beat_valid),
    .beat_data      (rx_beat_data),
    .beat_ctl       (rx_beat_ctl),
    .beat_perr      (rx_beat_perr),
    .xin_req        (xin_req),
    .xin_grant_valid(xin_grant_valid),
    .xin_grant_dest (xin_grant_dest),
    .xin_valid      (xin_valid),
    .xin_data       (xin_data),
    .xin_perr       (xin_perr),
    .xin_ctl        (xin_ctl),
    .line_release   (line_release),
    .sts_line_rx    (sts_line_rx)
  );

  // egress data buffer and arbiter
  logic [NUM_PORTS-1:0] critical_ready;
  logic [NUM_PORTS-1:0] second_ready;
  logic                 engine_free;
  logic                 half_credit;
  logic                 half_start;
  logic [PORT_W-1:0]    half_source;
  logic                 half_second;
  logic                 tx_beat_valid;
  logic [BEAT_W-1:0]    tx_beat_data;
  logic                 tx_beat_perr;
  logic [CTL_W-1:0]     tx_beat_ctl;

  chp_port_ebuf u_ebuf (
    .clk           (core_clk),
    .reset         (reset),
    .ready         (lnk_ready),
    .test_mode     (test_mode),
    .xout_valid    (xout_valid),
    .xout_data     (xout_data),
    .xout_perr     (xout_perr),
    .xout_ctl      (xout_ctl),
    .xout_credit   (xout_credit),
    .critical_ready(critical_ready),
    .second_ready  (second_ready),
    .engine_free   (engine_free),
    .half_start    (half_start),
    .half_source   (half_source),
    .half_second   (half_second),
    .beat_valid    (tx_beat_valid),
    .beat_data     (tx_beat_data),
    .beat_perr     (tx_beat_perr),
    .beat_ctl      (tx_beat_ctl)
  );

  chp_port_earb u_earb (
    .clk           (core_clk),
    .reset         (reset),
    .cfg_weight    (cfg_weight),
    .cfg_limit     (cfg_limit),
    .critical_ready(critical_ready),
    .second_ready  (second_ready),
    .engine_free   (engine_free),
    .half_credit   (half_credit),
    .half_start    (half_start),
    .half_source   (half_source),
    .half_second   (half_second)
  );

  // link transmit
  chp_port_tx u_tx (
    .clk              (core_clk),
    .reset            (reset),
    .link_enable      (link_enable),
    .request_valid    (tx_request_valid),
    .request_data     (tx_request_data),
    .request_take     (tx_request_take),
    .response_valid   (tx_response_valid),
    .response_data    (tx_response_data),
    .response_take    (tx_response_take),
    .half_start       (half_start),
    .half_credit      (half_credit),
    .beat_valid       (tx_beat_valid),
    .beat_data        (tx_beat_data),
    .beat_perr        (tx_beat_perr),
    .beat_ctl         (tx_beat_ctl),
    .lnk_tx_req_valid (lnk_tx_req_valid),
    .lnk_tx_req_data  (lnk_tx_req_data),
    .lnk_tx_req_credit(lnk_tx_req_credit),
    .lnk_tx_rsp_valid (lnk_tx_rsp_valid),
    .lnk_tx_rsp_data  (lnk_tx_rsp_data),
    .lnk_tx_rsp_credit(lnk_tx_rsp_credit),
    .lnk_tx_dat_valid (lnk_tx_dat_valid),
    .lnk_tx_dat_data  (lnk_tx_dat_data),
    .lnk_tx_dat_ctl   (lnk_tx_dat_ctl),
    .lnk_tx_dat_credit(lnk_tx_dat_credit)
  );

endmodule
