module chp_port_rx
  import chp_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              ready,
  input  logic              link_enable,

  // link receive pins
  input  logic              lnk_rx_req_valid,
  input  logic [REQ_W-1:0]  lnk_rx_req_data,
  output logic              lnk_rx_req_credit,
  input  logic              lnk_rx_rsp_valid,
  input  logic [RSP_W-1:0]  lnk_rx_rsp_data,
  output logic              lnk_rx_rsp_credit,
  input  logic              lnk_rx_dat_valid,
  input  logic [DAT_W-1:0]  lnk_rx_dat_data,
  input  logic [CTL_W-1:0]  lnk_rx_dat_ctl,
  output logic              lnk_rx_dat_credit,

  // places freed behind the link
  input  logic              request_release,
  input  logic              line_release,

  // received messages
  output logic              request_valid,
  output logic [REQ_W-1:0]  request_data,
  output logic              response_valid,
  output logic [RSP_W-1:0]  response_data,
  output logic              beat_valid,
  output logic [BEAT_W-1:0] beat_data,
  output logic [CTL_W-1:0]  beat_ctl,
  output logic              beat_perr,
  output logic              sts_err_parity
);

  localparam int REQUEST_COUNT_W = $clog2(RX_REQ_CAPACITY + 1);
  localparam int RESPONSE_COUNT_W = $clog2(RX_RSP_CAPACITY + 1);
  localparam int DATA_COUNT_W = $clog2(RX_DAT_CAPACITY + 1);

  // input registers
  logic              request_valid_in;
  logic [REQ_W-1:0]  request_data_in;
  logic              response_valid_in;
  logic [RSP_W-1:0]  response_data_in;
  logic              data_valid_in;
  logic [DAT_W-1:0]  data_in;
  logic [CTL_W-1:0]  ctl_in;

  // the pins feed these flops directly, so they have no reset and link_enable qualifies them instead
  always_ff @(posedge clk) begin
    request_valid_in <= lnk_rx_req_valid;
    request_data_in <= lnk_rx_req_data;
    response_valid_in <= lnk_rx_rsp_valid;
    response_data_in <= lnk_rx_rsp_data;
    data_valid_in <= lnk_rx_dat_valid;
    data_in <= lnk_rx_dat_data;
    ctl_in <= lnk_rx_dat_ctl;
  end

  assign request_valid = request_valid_in & link_enable;
  assign request_data = request_data_in;
  assign response_valid = response_valid_in & link_enable;
  assign response_data = response_data_in;

  // byte parity
  logic [7:0] parity_fail;
  logic       data_accept;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      parity_fail[i] = ^{data_in[BEAT_W + i], data_in[8*i +: 8]};
    end
  end

  // the input registers feed the buffer macros directly
  assign data_accept = data_valid_in & link_enable;
  assign beat_valid = data_accept;
  assign beat_data = data_in[BEAT_W-1:0];
  assign beat_ctl = ctl_in;
  assign beat_perr = data_accept & (|parity_fail);

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_err_parity <= 1'b0;
    end else begin
      sts_err_parity <= beat_perr;
    end
  end

  // credit return
  logic [REQUEST_COUNT_W-1:0]  request_owed;
  logic [RESPONSE_COUNT_W-1:0] response_owed;
  logic [DATA_COUNT_W-1:0]     data_owed;
  logic                        request_grant;
  logic                        response_grant;
  logic                        data_grant;
  logic [REQUEST_COUNT_W-1:0]  request_freed;
  logic [DATA_COUNT_W-1:0]     data_freed;

  assign request_grant = ready & (request_owed != '0);
  assign response_grant = ready & (response_owed != '0);
  assign data_grant = ready & (data_owed != '0);
  logic                        request_released;
  logic                        line_released;

  // releases are registered first, to keep the counters off the end of the queues' paths
  always_ff @(posedge clk) begin
    if (reset) begin
      request_released <= 1'b0;
      line_released <= 1'b0;
    end else begin
      request_released <= request_release;
      line_released <= line_release;
    end
  end

  assign request_freed = REQUEST_COUNT_W'(request_released);
  assign data_freed = line_released ? DATA_COUNT_W'(8) : '0;

  // the whole capacity is owed out of reset and is paid once ready is up
  always_ff @(posedge clk) begin
    if (reset) begin
      request_owed <= REQUEST_COUNT_W'(RX_REQ_CAPACITY);
      response_owed <= RESPONSE_COUNT_W'(RX_RSP_CAPACITY);
      data_owed <= DATA_COUNT_W'(RX_DAT_CAPACITY);
      lnk_rx_req_credit <= 1'b0;
      lnk_rx_rsp_credit <= 1'b0;
      lnk_rx_dat_credit <= 1'b0;
    end else begin
      request_owed <= request_owed + request_freed - REQUEST_COUNT_W'(request_grant);
      response_owed <= response_owed + RESPONSE_COUNT_W'(response_valid) - RESPONSE_COUNT_W'(response_grant);
      data_owed <= data_owed + data_freed - DATA_COUNT_W'(data_grant);
      lnk_rx_req_credit <= request_grant;
      lnk_rx_rsp_credit <= response_grant;
      lnk_rx_dat_credit <= data_grant;
    end
  end

endmodule
