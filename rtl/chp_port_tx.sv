module chp_port_tx
  import chp_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              link_enable,

  // request channel
  input  logic              request_valid,
  input  logic [REQ_W-1:0]  request_data,
  output logic              request_take,

  // response channel
  input  logic              response_valid,
  input  logic [RSP_W-1:0]  response_data,
  output logic              response_take,

  // data channel
  input  logic              half_start,
  output logic              half_credit,
  input  logic              beat_valid,
  input  logic [BEAT_W-1:0] beat_data,
  input  logic              beat_perr,
  input  logic [CTL_W-1:0]  beat_ctl,

  // link transmit pins
  output logic              lnk_tx_req_valid,
  output logic [REQ_W-1:0]  lnk_tx_req_data,
  input  logic              lnk_tx_req_credit,
  output logic              lnk_tx_rsp_valid,
  output logic [RSP_W-1:0]  lnk_tx_rsp_data,
  input  logic              lnk_tx_rsp_credit,
  output logic              lnk_tx_dat_valid,
  output logic [DAT_W-1:0]  lnk_tx_dat_data,
  output logic [CTL_W-1:0]  lnk_tx_dat_ctl,
  input  logic              lnk_tx_dat_credit
);

  localparam int MESSAGE_CREDIT_W = 6;
  localparam int DATA_CREDIT_W = 9;

  // credit input registers
  logic request_credit_in;
  logic response_credit_in;
  logic data_credit_in;

  always_ff @(posedge clk) begin
    request_credit_in <= lnk_tx_req_credit;
    response_credit_in <= lnk_tx_rsp_credit;
    data_credit_in <= lnk_tx_dat_credit;
  end

  // credit counters, empty until the socket grants after ready
  logic [MESSAGE_CREDIT_W-1:0] request_credits;
  logic [MESSAGE_CREDIT_W-1:0] response_credits;
  logic [DATA_CREDIT_W-1:0]    data_credits;

  assign request_take = request_valid & (request_credits != '0);
  assign response_take = response_valid & (response_credits != '0);
  assign half_credit = (data_credits >= DATA_CREDIT_W'(4));

  // both sums are formed before the take is known, so the take only selects
  logic [MESSAGE_CREDIT_W-1:0] request_credits_kept;
  logic [MESSAGE_CREDIT_W-1:0] request_credits_spent;
  logic [MESSAGE_CREDIT_W-1:0] response_credits_kept;
  logic [MESSAGE_CREDIT_W-1:0] response_credits_spent;
  logic [DATA_CREDIT_W-1:0]    data_credits_kept;
  logic [DATA_CREDIT_W-1:0]    data_credits_spent;

  assign request_credits_kept = request_credits + MESSAGE_CREDIT_W'(request_credit_in & link_enable);
  assign request_credits_spent = request_credits_kept - 1'b1;
  assign response_credits_kept = response_credits + MESSAGE_CREDIT_W'(response_credit_in & link_enable);
  assign response_credits_spent = response_credits_kept - 1'b1;
  assign data_credits_kept = data_credits + DATA_CREDIT_W'(data_credit_in & link_enable);
  assign data_credits_spent = data_credits_kept - DATA_CREDIT_W'(4);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_credits <= '0;
      response_credits <= '0;
      data_credits <= '0;
    end else begin
      request_credits <= request_take ? request_credits_spent : request_credits_kept;
      response_credits <= response_take ? response_credits_spent : response_credits_kept;
      data_credits <= half_start ? data_credits_spent : data_credits_kept;
    end
  end

  // parity regenerated, inverted for a beat that failed at ingress
  logic [7:0] parity;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      parity[i] = (^beat_data[8*i +: 8]) ^ beat_perr;
    end
  end

  // transmit registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lnk_tx_req_valid <= 1'b0;
      lnk_tx_req_data <= '0;
      lnk_tx_rsp_valid <= 1'b0;
      lnk_tx_rsp_data <= '0;
      lnk_tx_dat_valid <= 1'b0;
      lnk_tx_dat_data <= '0;
      lnk_tx_dat_ctl <= '0;
    end else begin
      lnk_tx_req_valid <= request_take;
      lnk_tx_req_data <= request_take ? request_data : '0;
      lnk_tx_rsp_valid <= response_take;
      lnk_tx_rsp_data <= response_take ? response_data : '0;
      lnk_tx_dat_valid <= beat_valid;
      lnk_tx_dat_data <= beat_valid ? {parity, beat_data} : '0;
      lnk_tx_dat_ctl <= beat_valid ? beat_ctl : '0;
    end
  end

endmodule
