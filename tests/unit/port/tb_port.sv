module tb_port;
  import chp_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // partition ports
  logic                 core_rst_n;
  logic                 lnk_rx_req_valid;
  logic [REQ_W-1:0]     lnk_rx_req_data;
  logic                 lnk_rx_req_credit;
  logic                 lnk_rx_rsp_valid;
  logic [RSP_W-1:0]     lnk_rx_rsp_data;
  logic                 lnk_rx_rsp_credit;
  logic                 lnk_rx_dat_valid;
  logic [DAT_W-1:0]     lnk_rx_dat_data;
  logic [CTL_W-1:0]     lnk_rx_dat_ctl;
  logic                 lnk_rx_dat_credit;
  logic                 lnk_tx_req_valid;
  logic [REQ_W-1:0]     lnk_tx_req_data;
  logic                 lnk_tx_req_credit;
  logic                 lnk_tx_rsp_valid;
  logic [RSP_W-1:0]     lnk_tx_rsp_data;
  logic                 lnk_tx_rsp_credit;
  logic                 lnk_tx_dat_valid;
  logic [DAT_W-1:0]     lnk_tx_dat_data;
  logic [CTL_W-1:0]     lnk_tx_dat_ctl;
  logic                 lnk_tx_dat_credit;
  logic                 lnk_ready;
  logic                 req_valid;
  logic [OPC_W-1:0]     req_opcode;
  logic [TAG_W-1:0]     req_tag;
  logic [ADDR_W-1:0]    req_addr;
  logic [SLOT_W-1:0]    req_slot;
  logic                 req_credit;
  logic                 cmd_req_valid;
  logic                 cmd_req_pend;
  logic [SLOT_W-1:0]    cmd_req_slot;
  logic                 cmd_link_valid;
  logic [SLOT_W-1:0]    cmd_link_slot;
  logic [PORT_W-1:0]    cmd_link_port;
  logic [SLOT_W-1:0]    cmd_link_next;
  logic                 cmd_wake_valid;
  logic [SLOT_W-1:0]    cmd_wake_slot;
  logic [TXN_W-1:0]     cmd_wake_txn;
  logic                 wake_valid;
  logic [TXN_W-1:0]     wake_txn;
  logic [OPC_W-1:0]     wake_opcode;
  logic [TAG_W-1:0]     wake_tag;
  logic [ADDR_W-1:0]    wake_addr;
  logic                 wake_next_valid;
  logic [PORT_W-1:0]    wake_next_port;
  logic [SLOT_W-1:0]    wake_next_slot;
  logic                 fwd_valid;
  logic                 fwd_fack;
  logic [TXN_W-1:0]     fwd_txn;
  logic [OPC_W-1:0]     fwd_opcode;
  logic [PORT_W-1:0]    fwd_src_port;
  logic [TAG_W-1:0]     fwd_tag;
  logic [ADDR_W-1:0]    fwd_addr;
  logic                 srsp_valid;
  logic [TXN_W-1:0]     srsp_txn;
  logic [2:0]           srsp_state;
  logic                 srsp_data;
  logic                 mrsp_valid;
  logic [TXN_W-1:0]     mrsp_txn;
  logic [2:0]           mrsp_state;
  logic [NUM_PORTS-1:0] mrsp_data_ports;
  logic                 mrsp_illegal;
  logic                 done_valid;
  logic [TXN_W-1:0]     done_txn;
  logic [NUM_PORTS-1:0] xin_req;
  logic                 xin_grant_valid;
  logic [PORT_W-1:0]    xin_grant_dest;
  logic                 xin_valid;
  logic [BEAT_W-1:0]    xin_data;
  logic                 xin_perr;
  logic [CTL_W-1:0]     xin_ctl;
  logic                 xout_valid;
  logic [BEAT_W-1:0]    xout_data;
  logic                 xout_perr;
  logic [CTL_W-1:0]     xout_ctl;
  logic                 xout_credit;
  logic [4*NUM_PORTS-1:0] cfg_weight;
  logic [3:0]           cfg_limit;
  logic                 sts_err_parity;
  logic                 sts_err_opcode;
  logic                 sts_err_idle;
  logic [TXN_W-1:0]     sts_err_txn;
  logic                 sts_line_rx;
  logic                 sts_req_rx;
  logic                 scan_en;
  logic                 test_mode;
  logic [PORT_SCAN_CHAINS-1:0] scan_in;
  logic [PORT_SCAN_CHAINS-1:0] scan_out;

  chp_port dut (.core_clk(clk), .*);

  // bookkeeping
  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // outputs are all flop outputs, so they are sampled at the falling edge
  typedef struct {
    int          cycle;
    logic [79:0] data;
  } record_t;

  record_t offers[$];
  record_t tx_requests[$];
  record_t tx_responses[$];
  record_t snoops[$];
  record_t dones[$];
  record_t idles[$];
  record_t wakes[$];
  record_t xin_beats[$];
  record_t tx_beats[$];
  int      rx_req_credits = 0;
  int      rx_rsp_credits = 0;
  int      rx_dat_credits = 0;
  int      egress_credits = 0;
  int      first_credit_cycle = -1;
  int      opcode_errors = 0;
  int      parity_errors = 0;
  int      lines_received = 0;
  int      requests_received = 0;
  bit      quiet_violation = 1'b0;

  always @(negedge clk) begin
    if (lnk_rx_req_credit) rx_req_credits++;
    if (lnk_rx_rsp_credit) rx_rsp_credits++;
    if (lnk_rx_dat_credit) rx_dat_credits++;
    if (xout_credit) egress_credits++;
    if ((lnk_rx_req_credit | lnk_rx_rsp_credit | lnk_rx_dat_credit) & (first_credit_cycle < 0)) first_credit_cycle = cycle;
    if (!lnk_ready & (lnk_rx_req_credit | lnk_rx_rsp_credit | lnk_rx_dat_credit | lnk_tx_req_valid | lnk_tx_rsp_valid | lnk_tx_dat_valid)) quiet_violation = 1'b1;
    if (req_valid) offers.push_back('{cycle, {req_slot, req_opcode, req_tag, req_addr}});
    if (lnk_tx_req_valid) tx_requests.push_back('{cycle, lnk_tx_req_data});
    if (lnk_tx_rsp_valid) tx_responses.push_back('{cycle, 64'(lnk_tx_rsp_data)});
    if (srsp_valid) snoops.push_back('{cycle, {54'd0, srsp_data, srsp_state, srsp_txn}});
    if (done_valid) dones.push_back('{cycle, 64'(done_txn)});
    if (sts_err_idle) idles.push_back('{cycle, 64'(sts_err_txn)});
    if (wake_valid) wakes.push_back('{cycle, {wake_next_valid, wake_next_port, wake_next_slot, wake_txn, wake_opcode, wake_tag, wake_addr}});
    if (xin_valid) xin_beats.push_back('{cycle, xin_data});
    if (lnk_tx_dat_valid) tx_beats.push_back('{cycle, lnk_tx_dat_data[63:0]});
    if (sts_err_opcode) opcode_errors++;
    if (sts_err_parity) parity_errors++;
    if (sts_line_rx) lines_received++;
    if (sts_req_rx) requests_received++;
  end

  // no output is unknown once the port is out of reset (meaningful in a four-state simulator)
  always @(negedge clk) begin
    if (core_rst_n && lnk_ready && $isunknown({lnk_rx_req_credit, lnk_rx_rsp_credit, lnk_rx_dat_credit, lnk_tx_req_valid, lnk_tx_req_data,
                                                lnk_tx_rsp_valid, lnk_tx_rsp_data, lnk_tx_dat_valid, lnk_tx_dat_data, lnk_tx_dat_ctl,
                                                req_valid, req_opcode, req_tag, req_addr, req_slot, wake_valid, wake_txn, wake_opcode,
                                                wake_tag, wake_addr, wake_next_valid, wake_next_port, wake_next_slot, srsp_valid, srsp_txn,
                                                srsp_state, srsp_data, done_valid, done_txn, xin_req, xin_valid, xin_data, xin_perr, xin_ctl,
                                                xout_credit, sts_err_parity, sts_err_opcode, sts_err_idle, sts_err_txn, sts_line_rx,
                                                sts_req_rx, scan_out})) begin
      check(0, "unknown output");
    end
  end

  // per-beat side information kept beside the data records
  logic [CTL_W-1:0] xin_ctls[$];
  logic             xin_perrs[$];
  logic [CTL_W-1:0] tx_ctls[$];
  logic [7:0]       tx_parities[$];

  always @(negedge clk) begin
    if (xin_valid) begin
      xin_ctls.push_back(xin_ctl);
      xin_perrs.push_back(xin_perr);
    end
    if (lnk_tx_dat_valid) begin
      tx_ctls.push_back(lnk_tx_dat_ctl);
      tx_parities.push_back(lnk_tx_dat_data[71:64]);
    end
  end

  // socket side: transmit credits granted one per cycle from an owed count
  int tx_req_owed = 0;
  int tx_rsp_owed = 0;
  int tx_dat_owed = 0;

  always @(negedge clk) begin
    lnk_tx_req_credit = (tx_req_owed > 0);
    lnk_tx_rsp_credit = (tx_rsp_owed > 0);
    lnk_tx_dat_credit = (tx_dat_owed > 0);
    if (tx_req_owed > 0) tx_req_owed--;
    if (tx_rsp_owed > 0) tx_rsp_owed--;
    if (tx_dat_owed > 0) tx_dat_owed--;
  end

  // socket side: data lines sent whole, on credit
  typedef struct {
    logic [2:0]  dest;
    logic        kind;
    logic [7:0]  tag;
    logic        cancel;
    logic [63:0] base;
    int          bad_beat;
  } line_t;

  line_t lines_to_send[$];
  int    line_beat = 0;
  line_t line_now;
  int    socket_data_credits = 0;

  function automatic logic [63:0] beat_value(input logic [63:0] base, input int beat);
    return base ^ (64'h0101_0101_0101_0101 * beat) ^ {32'(beat), 32'hA5A5_0000};
  endfunction

  function automatic logic [7:0] parity_of(input logic [63:0] value);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++) parity[i] = ^value[8*i +: 8];
    return parity;
  endfunction

  always @(negedge clk) begin
    if (!lnk_ready) socket_data_credits = 0;
    if (lnk_rx_dat_credit) socket_data_credits++;
    lnk_rx_dat_valid = 1'b0;
    if (line_beat == 0 && lines_to_send.size() > 0 && socket_data_credits >= 8 && lnk_ready) begin
      line_now = lines_to_send.pop_front();
      line_beat = 8;
    end
    if (line_beat > 0) begin
      int beat;
      logic [63:0] value;
      logic [7:0] parity;
      beat = 8 - line_beat;
      value = beat_value(line_now.base, beat);
      parity = parity_of(value);
      if (beat == line_now.bad_beat) parity[3] = ~parity[3];
      lnk_rx_dat_valid = 1'b1;
      lnk_rx_dat_data = {parity, value};
      lnk_rx_dat_ctl = {line_now.cancel, 2'(beat % 4), 1'(beat / 4), line_now.tag, line_now.kind, line_now.dest};
      socket_data_credits--;
      line_beat--;
    end
  end

  // top side: crossbar lines into the egress buffer
  line_t egress_to_send[$];
  int    egress_beat = 0;
  line_t egress_now;

  always @(negedge clk) begin
    xout_valid = 1'b0;
    if (egress_beat == 0 && egress_to_send.size() > 0) begin
      egress_now = egress_to_send.pop_front();
      egress_beat = 8;
    end
    if (egress_beat > 0) begin
      int beat;
      beat = 8 - egress_beat;
      xout_valid = 1'b1;
      xout_data = beat_value(egress_now.base, beat);
      xout_perr = (beat == egress_now.bad_beat);
      xout_ctl = {egress_now.cancel, 2'(beat % 4), 1'(beat / 4), egress_now.tag, egress_now.kind, egress_now.dest};
      egress_beat--;
    end
  end

  // defaults and reset
  task automatic clear_inputs();
    lnk_rx_req_valid = 0;
    lnk_rx_req_data = '0;
    lnk_rx_rsp_valid = 0;
    lnk_rx_rsp_data = '0;
    lnk_rx_dat_valid = 0;
    lnk_rx_dat_data = '0;
    lnk_rx_dat_ctl = '0;
    req_credit = 0;
    cmd_req_valid = 0;
    cmd_req_pend = 0;
    cmd_req_slot = '0;
    cmd_link_valid = 0;
    cmd_link_slot = '0;
    cmd_link_port = '0;
    cmd_link_next = '0;
    cmd_wake_valid = 0;
    cmd_wake_slot = '0;
    cmd_wake_txn = '0;
    fwd_valid = 0;
    fwd_fack = 0;
    fwd_txn = '0;
    fwd_opcode = '0;
    fwd_src_port = '0;
    fwd_tag = '0;
    fwd_addr = '0;
    mrsp_valid = 0;
    mrsp_txn = '0;
    mrsp_state = '0;
    mrsp_data_ports = '0;
    mrsp_illegal = 0;
    xin_grant_valid = 0;
    xin_grant_dest = '0;
    xout_valid = 0;
    xout_data = '0;
    xout_perr = 0;
    xout_ctl = '0;
    cfg_weight = 32'h1111_1111;
    cfg_limit = 4'd4;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
  endtask

  task automatic clear_records();
    offers.delete();
    tx_requests.delete();
    tx_responses.delete();
    snoops.delete();
    dones.delete();
    idles.delete();
    wakes.delete();
    xin_beats.delete();
    tx_beats.delete();
    xin_ctls.delete();
    xin_perrs.delete();
    tx_ctls.delete();
    tx_parities.delete();
    rx_req_credits = 0;
    rx_rsp_credits = 0;
    rx_dat_credits = 0;
    egress_credits = 0;
    first_credit_cycle = -1;
    opcode_errors = 0;
    parity_errors = 0;
    lines_received = 0;
    requests_received = 0;
  endtask

  int ready_cycle;
  int release_cycle;

  // reset, then wait until every initial credit has been paid
  task automatic do_reset();
    core_rst_n = 0;
    tx_req_owed = 0;
    tx_rsp_owed = 0;
    tx_dat_owed = 0;
    tick(6);
    clear_records();
    quiet_violation = 1'b0;
    core_rst_n = 1;
    release_cycle = cycle + 1;
    ready_cycle = -1;
    for (int i = 0; i < 300; i++) begin
      tick();
      if (lnk_ready && ready_cycle < 0) ready_cycle = cycle;
    end
  endtask

  // request channel helpers
  // the socket sends a request only on a credit, and gives up after 50 cycles without one
  int socket_request_credits = 0;

  always @(negedge clk) begin
    if (!lnk_ready) socket_request_credits = 0;
    if (lnk_rx_req_credit) socket_request_credits++;
  end

  task automatic try_request(input logic [3:0] opcode, input logic [7:0] tag, input logic [39:0] addr, output bit sent);
    sent = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 50 && socket_request_credits == 0; wait_cycles++) tick();
    if (socket_request_credits == 0) return;
    socket_request_credits--;
    lnk_rx_req_valid = 1;
    lnk_rx_req_data = {12'hABC, opcode, tag, addr};
    tick();
    lnk_rx_req_valid = 0;
    sent = 1'b1;
  endtask

  task automatic send_request(input logic [3:0] opcode, input logic [7:0] tag, input logic [39:0] addr);
    bit sent;
    try_request(opcode, tag, addr, sent);
    check(sent, "no request credit");
  endtask

  task automatic send_response(input logic [5:0] txn, input logic [2:0] state, input logic data_flag);
    lnk_rx_rsp_valid = 1;
    lnk_rx_rsp_data = {14'h2A5A, data_flag, state, txn};
    tick();
    lnk_rx_rsp_valid = 0;
  endtask

  task automatic send_forward(input logic fack, input logic [5:0] txn, input logic [1:0] opcode, input logic [2:0] port,
                              input logic [7:0] tag, input logic [39:0] addr);
    fwd_valid = 1;
    fwd_fack = fack;
    fwd_txn = txn;
    fwd_opcode = opcode;
    fwd_src_port = port;
    fwd_tag = tag;
    fwd_addr = addr;
    tick();
    fwd_valid = 0;
  endtask

  task automatic send_merged(input logic [5:0] txn, input logic [2:0] state, input logic [7:0] ports, input logic illegal);
    mrsp_valid = 1;
    mrsp_txn = txn;
    mrsp_state = state;
    mrsp_data_ports = ports;
    mrsp_illegal = illegal;
    tick();
    mrsp_valid = 0;
  endtask

  task automatic return_offer_credit();
    req_credit = 1;
    tick();
    req_credit = 0;
  endtask

  function automatic logic [63:0] forward_message(input logic fack, input logic [5:0] txn, input logic [1:0] opcode,
                                                  input logic [2:0] port, input logic [7:0] tag, input logic [39:0] addr);
    return {2'b00, fack, txn, port, 2'b00, opcode, tag, addr};
  endfunction

  // reset and ready
  task automatic test_reset();
    $display("test reset");
    check(ready_cycle == release_cycle + 1, $sformatf("ready rose at %0d, reset released into the input flop at %0d", ready_cycle, release_cycle));
    check(first_credit_cycle == ready_cycle + 1, $sformatf("first credit at %0d, ready at %0d", first_credit_cycle, ready_cycle));
    check(rx_req_credits == RX_REQ_CAPACITY, $sformatf("request credits %0d", rx_req_credits));
    check(rx_rsp_credits == RX_RSP_CAPACITY, $sformatf("response credits %0d", rx_rsp_credits));
    check(rx_dat_credits == RX_DAT_CAPACITY, $sformatf("data credits %0d", rx_dat_credits));
    check(egress_credits == EGRESS_LINES, $sformatf("egress credits %0d", egress_credits));
    check(!quiet_violation, "credit or valid while ready was low");

    // inputs are ignored while the port is in reset, and nothing is sent
    core_rst_n = 0;
    tick(2);
    clear_records();
    lnk_rx_req_valid = 1;
    lnk_rx_req_data = {12'h0, 4'h1, 8'h33, 40'h12345};
    lnk_rx_rsp_valid = 1;
    lnk_rx_rsp_data = '0;
    tx_req_owed = 4;
    tick(6);
    lnk_rx_req_valid = 0;
    lnk_rx_rsp_valid = 0;
    check(offers.size() == 0 && requests_received == 0, "request accepted during reset");
    check(rx_req_credits + rx_rsp_credits + rx_dat_credits == 0, "credit returned during reset");
    check(!quiet_violation, "credit or valid while ready was low");
    do_reset();
    check(rx_req_credits == RX_REQ_CAPACITY && rx_rsp_credits == RX_RSP_CAPACITY && rx_dat_credits == RX_DAT_CAPACITY,
          "full capacity after the second reset");
    check(offers.size() == 0 && snoops.size() == 0 && idles.size() == 0, "activity from inputs seen during reset");
  endtask

  // reset in mid-traffic: every queue and buffer empties, and the full capacity is granted again
  task automatic test_reset_traffic();
    line_t fresh;
    $display("test reset in traffic");
    for (int i = 0; i < 3; i++) begin
      lines_to_send.push_back('{dest: 3'(i), kind: 1'b0, tag: 8'(i), cancel: 1'b0, base: {32'(i), 32'h0BAD_0000}, bad_beat: -1});
      egress_to_send.push_back('{dest: 3'(i), kind: 1'b1, tag: 8'(i), cancel: 1'b0, base: {32'(i), 32'h0BAD_1111}, bad_beat: -1});
    end
    for (int i = 0; i < 6; i++) send_request(4'h2, 8'(i), 40'(i));
    send_forward(0, 6'd4, 2'd1, 3'd3, 8'h44, 40'h44);
    tick(7);
    lines_to_send.delete();
    egress_to_send.delete();
    do_reset();
    check(rx_req_credits == RX_REQ_CAPACITY && rx_rsp_credits == RX_RSP_CAPACITY && rx_dat_credits == RX_DAT_CAPACITY,
          $sformatf("credits after reset %0d %0d %0d", rx_req_credits, rx_rsp_credits, rx_dat_credits));
    check(egress_credits == EGRESS_LINES, $sformatf("egress credits after reset %0d", egress_credits));
    check(xin_req == '0, "ingress line left after reset");
    check(offers.size() == 0, "offer after reset");
    tx_dat_owed = 64;
    tx_req_owed = 4;
    tick(80);
    check(tx_beats.size() == 0 && tx_requests.size() == 0, "egress or forward left after reset");

    // the port works normally afterwards
    fresh = '{dest: 3'd6, kind: 1'b1, tag: 8'h5E, cancel: 1'b0, base: 64'h0F0F_F0F0_1234_5678, bad_beat: -1};
    lines_to_send.push_back(fresh);
    send_request(4'h3, 8'h3E, 40'h3E00);
    tick(20);
    check(xin_req == 8'b0100_0000, $sformatf("xin_req %b", xin_req));
    check(offers.size() == 1 && offers[0].data[55:50] == 6'd0, "first offer after reset takes slot 0");
    grant(3'd6);
    tick(14);
    check(xin_beats.size() == 8, "line after reset");
    expect_xin_line(0, fresh);
  endtask

  // request queue, slots, offer credits, error responses
  task automatic test_requests();
    int start;
    int credits_before;
    logic [SLOT_W-1:0] slots [8];
    $display("test requests");

    // one request: offered one cycle after the input register
    start = cycle;
    send_request(4'h1, 8'h11, 40'h00_0000_1000);
    tick(5);
    check(offers.size() == 1, $sformatf("offers %0d", offers.size()));
    if (offers.size() > 0) begin
      check(offers[0].cycle - (start + 1) == 1, $sformatf("request latency %0d", offers[0].cycle - (start + 1)));
      check(offers[0].data == {6'd0, 2'd1, 8'h11, 40'h00_0000_1000}, $sformatf("offer %h", offers[0].data));
      $display("  latency rx_req input register to req_ output: %0d", offers[0].cycle - (start + 1));
    end
    check(requests_received == 1, "sts_req_rx");
    check(rx_req_credits == RX_REQ_CAPACITY + 1, "request credit after the offer");

    // seven more: three use the remaining offer credits, four wait
    for (int i = 0; i < 7; i++) begin
      send_request(4'(1 + i % 3), 8'(8'h20 + i), 40'(40'h2000 + 64 * i));
    end
    tick(5);
    check(offers.size() == 4, $sformatf("offers %0d with four offer credits", offers.size()));
    check(rx_req_credits == RX_REQ_CAPACITY + 4, $sformatf("request credits %0d while four wait", rx_req_credits));
    for (int i = 0; i < 4; i++) begin
      return_offer_credit();
    end
    tick(6);
    check(offers.size() == 8, $sformatf("offers %0d after credits", offers.size()));
    check(rx_req_credits == RX_REQ_CAPACITY + 8, $sformatf("request credits %0d", rx_req_credits));
    for (int i = 1; i < offers.size() && i < 8; i++) begin
      check(offers[i].data[49:0] == {2'(1 + (i - 1) % 3), 8'(8'h20 + i - 1), 40'(40'h2000 + 64 * (i - 1))},
            $sformatf("offer %0d in order: %h", i, offers[i].data));
    end
    for (int i = 0; i < 8 && i < offers.size(); i++) begin
      slots[i] = offers[i].data[55:50];
      for (int j = 0; j < i; j++) check(slots[i] != slots[j], "slot reused while reserved");
    end
    for (int i = 0; i < 4; i++) return_offer_credit();

    // undefined opcodes: error response, credit only after it leaves
    credits_before = rx_req_credits;
    send_request(4'h0, 8'h5A, 40'h0);
    send_request(4'hF, 8'h5B, 40'h0);
    tick(20);
    check(opcode_errors == 2, $sformatf("opcode errors %0d", opcode_errors));
    check(tx_responses.size() == 0, "error response without a response credit");
    check(rx_req_credits == credits_before, "request credit before the error response left");
    check(offers.size() == 8, "undefined opcode offered");
    tx_rsp_owed = 1;
    tick(8);
    check(tx_responses.size() == 1, $sformatf("error responses %0d", tx_responses.size()));
    if (tx_responses.size() > 0) begin
      check(tx_responses[0].data[23:0] == {3'b000, 1'b1, 1'b0, 8'h00, 3'b000, 8'h5A}, $sformatf("error response %h", tx_responses[0].data));
    end
    check(rx_req_credits == credits_before + 1, "one request credit after one error response");
    tx_rsp_owed = 1;
    tick(8);
    check(tx_responses.size() == 2 && tx_responses[1].data[7:0] == 8'h5B, "second error response");
    check(rx_req_credits == credits_before + 2, "second request credit");

    // pend, link and wake; link and wake of one slot in one cycle
    cmd_req_valid = 1;
    cmd_req_pend = 0;
    cmd_req_slot = slots[0];
    tick();
    cmd_req_pend = 1;
    cmd_req_slot = slots[1];
    tick();
    cmd_req_slot = slots[2];
    tick();
    cmd_req_valid = 0;
    cmd_link_valid = 1;
    cmd_link_slot = slots[1];
    cmd_link_port = 3'd5;
    cmd_link_next = 6'd33;
    tick();
    cmd_link_valid = 0;
    start = cycle;
    cmd_wake_valid = 1;
    cmd_wake_slot = slots[1];
    cmd_wake_txn = 6'd7;
    tick();
    cmd_link_valid = 1;
    cmd_link_slot = slots[2];
    cmd_link_port = 3'd3;
    cmd_link_next = 6'd9;
    cmd_wake_slot = slots[2];
    cmd_wake_txn = 6'd8;
    tick();
    cmd_link_valid = 0;
    cmd_wake_slot = slots[3];
    cmd_wake_txn = 6'd9;
    cmd_req_valid = 1;
    cmd_req_pend = 1;
    cmd_req_slot = slots[3];
    tick();
    cmd_wake_valid = 0;
    cmd_req_valid = 0;
    tick(4);
    check(wakes.size() == 3, $sformatf("wakes %0d", wakes.size()));
    if (wakes.size() == 3) begin
      check(wakes[0].cycle - (start + 1) == 2, $sformatf("wake latency %0d", wakes[0].cycle - (start + 1)));
      check(wakes[0].data == {1'b1, 3'd5, 6'd33, 6'd7, offers[1].data[49:0]}, $sformatf("wake 0 %h", wakes[0].data));
      check(wakes[1].data == {1'b1, 3'd3, 6'd9, 6'd8, offers[2].data[49:0]}, $sformatf("wake 1 (link bypass) %h", wakes[1].data));
      check(wakes[2].data == {1'b0, 3'd0, 6'd0, 6'd9, offers[3].data[49:0]}, $sformatf("wake 2 (pend bypass) %h", wakes[2].data));
    end

    // freed slots are taken again, lowest first
    send_request(4'h2, 8'h77, 40'h7700);
    tick(3);
    check(offers.size() == 9 && offers[8].data[55:50] == 6'd0, $sformatf("slot after frees %0d", offers[offers.size() - 1].data[55:50]));
    return_offer_credit();

    // wakes and queued offers share the store's read port
    tick(4);
    for (int i = 0; i < 6; i++) send_request(4'h1, 8'(8'hC0 + i), 40'(40'hC000 + i));
    tick(4);
    check(offers.size() == 13, $sformatf("offers %0d before the shared reads", offers.size()));
    cmd_req_valid = 1;
    cmd_req_pend = 1;
    cmd_req_slot = slots[4];
    tick();
    cmd_req_slot = slots[5];
    tick();
    cmd_req_valid = 0;
    start = wakes.size();
    cmd_wake_valid = 1;
    cmd_wake_slot = slots[4];
    cmd_wake_txn = 6'd20;
    req_credit = 1;
    tick();
    cmd_wake_slot = slots[5];
    cmd_wake_txn = 6'd21;
    tick();
    cmd_wake_valid = 0;
    req_credit = 0;
    tick(6);
    check(wakes.size() == start + 2, "wakes beside offers");
    if (wakes.size() == start + 2) begin
      check(wakes[start].data == {1'b0, 3'd0, 6'd0, 6'd20, offers[4].data[49:0]}, $sformatf("wake beside offer %h", wakes[start].data));
      check(wakes[start + 1].data == {1'b0, 3'd0, 6'd0, 6'd21, offers[5].data[49:0]}, $sformatf("wake beside offer %h", wakes[start + 1].data));
    end
    check(offers.size() == 15, $sformatf("offers %0d after the shared reads", offers.size()));
    for (int i = 9; i < offers.size(); i++) begin
      check(offers[i].data[49:0] == {2'd1, 8'(8'hC0 + i - 9), 40'(40'hC000 + i - 9)}, $sformatf("offer %0d %h", i, offers[i].data));
    end
  endtask

  // the store fills: requests wait in the queue without slots, and go once a slot frees
  // the store fills: credits stop once every slot is spoken for, and one comes back per freed slot
  task automatic test_store_full();
    int offered;
    int accepted;
    bit sent;
    $display("test store full");
    accepted = 0;
    for (int i = 0; i < STORE_SLOTS + 3; i++) begin
      try_request(4'h1, 8'(i), 40'(64 * i), sent);
      if (!sent) break;
      accepted++;
      return_offer_credit();
    end
    tick(5);
    offered = offers.size();
    check(accepted == STORE_SLOTS, $sformatf("requests sent %0d with %0d slots", accepted, STORE_SLOTS));
    check(offered == STORE_SLOTS, $sformatf("offers %0d with %0d slots", offered, STORE_SLOTS));
    check(rx_req_credits == STORE_SLOTS, $sformatf("request credits %0d", rx_req_credits));
    for (int i = 0; i < offered; i++) check(offers[i].data[55:50] == 6'(i), "slots taken lowest first");
    cmd_req_valid = 1;
    cmd_req_pend = 0;
    cmd_req_slot = 6'd17;
    tick();
    cmd_req_valid = 0;
    try_request(4'h2, 8'(STORE_SLOTS), 40'h4000, sent);
    check(sent, "credit after a slot was freed");
    return_offer_credit();
    tick(5);
    check(offers.size() == offered + 1 && offers[offered].data[55:50] == 6'd17, "offer into the freed slot");
    check(offers[offered].data[47:40] == 8'(STORE_SLOTS), "tag of the request in the freed slot");
  endtask

  // forwarded requests, snoop responses, merged responses
  task automatic test_scoreboard();
    int start;
    int count;
    int idle_numbers [7] = '{23, 24, 31, 32, 47, 48, 63};
    $display("test scoreboard");

    // order and latency on the link
    tx_req_owed = 3;
    tick(5);
    start = cycle;
    send_forward(0, 6'd3, 2'd1, 3'd2, 8'h31, 40'h31000);
    send_forward(1, 6'd5, 2'd2, 3'd0, 8'h51, 40'h51000);
    send_forward(0, 6'd7, 2'd3, 3'd6, 8'h71, 40'h71000);
    tick(4);
    check(tx_requests.size() == 3, $sformatf("forwards %0d", tx_requests.size()));
    if (tx_requests.size() == 3) begin
      check(tx_requests[0].cycle - (start + 1) == 1, $sformatf("forward latency %0d", tx_requests[0].cycle - (start + 1)));
      $display("  latency fwd_ input register to lnk_tx_req: %0d", tx_requests[0].cycle - (start + 1));
      check(tx_requests[0].data == forward_message(0, 6'd3, 2'd1, 3'd2, 8'h31, 40'h31000), $sformatf("FWD %h", tx_requests[0].data));
      check(tx_requests[1].data == forward_message(1, 6'd5, 2'd2, 3'd0, 8'h51, 40'h51000), $sformatf("FACK %h", tx_requests[1].data));
      check(tx_requests[2].data == forward_message(0, 6'd7, 2'd3, 3'd6, 8'h71, 40'h71000), $sformatf("FWD %h", tx_requests[2].data));
    end

    // order kept while credits are short
    for (int i = 0; i < 6; i++) begin
      send_forward(1'(i == 2), 6'(10 + i), 2'd1, 3'd4, 8'(i), 40'(40'h9000 + i));
    end
    tick(10);
    check(tx_requests.size() == 3, "forward sent without credit");
    tx_req_owed = 6;
    tick(12);
    check(tx_requests.size() == 9, $sformatf("forwards %0d after credits", tx_requests.size()));
    for (int i = 0; i < 6 && 3 + i < tx_requests.size(); i++) begin
      check(tx_requests[3 + i].data == forward_message(1'(i == 2), 6'(10 + i), 2'd1, 3'd4, 8'(i), 40'(40'h9000 + i)),
            $sformatf("queued forward %0d", i));
    end

    // a response to a sent FWD goes to the merge unit, illegal codes included
    start = cycle;
    send_response(6'd3, 3'd6, 1'b1);
    tick(3);
    check(snoops.size() == 1 && snoops[0].data[9:0] == {1'b1, 3'd6, 6'd3}, "snoop response forwarded");
    if (snoops.size() > 0) begin
      check(snoops[0].cycle - (start + 1) == 1, $sformatf("snoop latency %0d", snoops[0].cycle - (start + 1)));
      $display("  latency rx_rsp input register to srsp_: %0d", snoops[0].cycle - (start + 1));
    end

    // answered twice, answered by the requester, never forwarded, out of range
    send_response(6'd3, 3'd0, 1'b0);
    send_response(6'd5, 3'd0, 1'b0);
    send_response(6'd12, 3'd0, 1'b0);
    for (int i = 0; i < 7; i++) send_response(6'(idle_numbers[i]), 3'd1, 1'b0);
    tick(3);
    check(snoops.size() == 1, $sformatf("snoop responses %0d after idle ones", snoops.size()));
    check(idles.size() == 10, $sformatf("idle responses %0d", idles.size()));
    if (idles.size() == 10) begin
      check(idles[0].data == 3 && idles[1].data == 5 && idles[2].data == 12, "idle numbers");
      for (int i = 0; i < 7; i++) check(idles[3 + i].data == 64'(idle_numbers[i]), $sformatf("idle number %0d", idle_numbers[i]));
    end

    // numbers in range are good once their FWD has left
    count = 0;
    for (int i = 0; i < 7; i++) begin
      if (idle_numbers[i] < TABLE_DEPTH) begin
        tx_req_owed++;
        send_forward(0, 6'(idle_numbers[i]), 2'd1, 3'd1, 8'(idle_numbers[i]), 40'(idle_numbers[i]));
        count++;
      end
    end
    tick(8);
    for (int i = 0; i < 7; i++) send_response(6'(idle_numbers[i]), 3'd2, 1'b0);
    tick(3);
    check(snoops.size() == 1 + count, $sformatf("snoop responses %0d for the %0d numbers in range", snoops.size(), count));
    check(idles.size() == 17 - count, $sformatf("idle responses %0d for the %0d numbers out of range", idles.size(), 7 - count));

    // response before its FWD has left is idle
    send_forward(0, 6'd20, 2'd1, 3'd1, 8'h20, 40'h20);
    tick(2);
    send_response(6'd20, 3'd1, 1'b0);
    tick(3);
    check(idles.size() == 18 - count && idles[idles.size() - 1].data == 20, "response ahead of its FWD");
    tx_req_owed = 1;
    tick(4);
    send_response(6'd20, 3'd1, 1'b0);
    tick(3);
    check(snoops.size() == 2 + count, "response after its FWD");

    // merged response after the FACK, then done
    tx_rsp_owed = 10;
    tick(12);
    start = cycle;
    send_merged(6'd5, 3'd4, 8'b0010_0100, 1'b1);
    tick(4);
    check(tx_responses.size() == 1, $sformatf("merged responses %0d", tx_responses.size()));
    if (tx_responses.size() == 1) begin
      check(tx_responses[0].cycle - (start + 1) == 1, $sformatf("merged latency %0d", tx_responses[0].cycle - (start + 1)));
      $display("  latency mrsp_ input register to lnk_tx_rsp: %0d", tx_responses[0].cycle - (start + 1));
      check(tx_responses[0].data[23:0] == {4'b0000, 1'b1, 8'b0010_0100, 3'd4, 8'h51}, $sformatf("merged %h", tx_responses[0].data));
    end
    check(dones.size() == 1 && dones[0].data == 5, "done after the merged response");
    if (dones.size() == 1 && tx_responses.size() == 1) check(dones[0].cycle == tx_responses[0].cycle, "done with the merged response");

    // merged response waits for a FACK that is short of credit
    send_forward(1, 6'd9, 2'd2, 3'd0, 8'h99, 40'h99);
    tick(2);
    send_merged(6'd9, 3'd1, 8'b0, 1'b0);
    tick(10);
    check(tx_responses.size() == 1, "merged response ahead of its FACK");
    check(dones.size() == 1, "done ahead of the FACK");
    count = tx_requests.size();
    tx_req_owed = 1;
    tick(6);
    check(tx_requests.size() == count + 1 && tx_requests[count].data[61] == 1'b1, "FACK sent");
    check(tx_responses.size() == 2, "merged response after the FACK");
    if (tx_responses.size() == 2) begin
      check(tx_responses[1].cycle > tx_requests[count].cycle, "merged response strictly after its FACK");
      check(tx_responses[1].data[23:0] == {4'b0000, 1'b0, 8'b0, 3'd1, 8'h99}, $sformatf("merged %h", tx_responses[1].data));
    end
    check(dones.size() == 2 && dones[1].data == 9, "done for 9");

    // a late response after a reset is idle
    tx_req_owed = 1;
    send_forward(0, 6'd6, 2'd1, 3'd1, 8'h66, 40'h66);
    tick(5);
    check(tx_requests[tx_requests.size() - 1].data[60:55] == 6'd6, "FWD 6 sent");
    check(rx_rsp_credits == RX_RSP_CAPACITY + 20, $sformatf("response credits %0d", rx_rsp_credits));
    do_reset();
    send_response(6'd6, 3'd1, 1'b0);
    tick(3);
    check(snoops.size() == 0 && idles.size() == 1 && idles[0].data == 6, "late response after reset dropped");
  endtask

  // ingress buffer: line in, exact grant latency, back-to-back lines, parity flag, per-destination order
  task automatic expect_xin_line(input int first, input line_t line);
    for (int b = 0; b < 8; b++) begin
      int k;
      k = first + b;
      if (k >= xin_beats.size()) begin
        check(0, "missing beat");
        return;
      end
      check(xin_beats[k].data == beat_value(line.base, b), $sformatf("xin data, beat %0d", b));
      check(xin_ctls[k] == {line.cancel, 2'(b % 4), 1'(b / 4), line.tag, line.kind, line.dest}, $sformatf("xin ctl %h, beat %0d", xin_ctls[k], b));
      check(xin_perrs[k] == (b == line.bad_beat), $sformatf("xin perr, beat %0d", b));
      if (b > 0) check(xin_beats[k].cycle == xin_beats[k - 1].cycle + 1, "beats not consecutive");
    end
  endtask

  task automatic grant(input logic [2:0] dest);
    xin_grant_valid = 1;
    xin_grant_dest = dest;
    tick();
    xin_grant_valid = 0;
  endtask

  task automatic test_ingress();
    line_t a;
    line_t b;
    line_t c;
    int start;
    int dat_before;
    $display("test ingress");
    a = '{dest: 3'd2, kind: 1'b0, tag: 8'h42, cancel: 1'b0, base: 64'h1111_2222_3333_4444, bad_beat: -1};
    b = '{dest: 3'd5, kind: 1'b1, tag: 8'h43, cancel: 1'b1, base: 64'h5555_6666_7777_8888, bad_beat: 5};
    c = '{dest: 3'd2, kind: 1'b1, tag: 8'h44, cancel: 1'b0, base: 64'h9999_AAAA_BBBB_CCCC, bad_beat: 0};
    lines_to_send.push_back(a);
    lines_to_send.push_back(b);
    lines_to_send.push_back(c);
    tick(30);
    check(lines_received == 3, $sformatf("lines %0d", lines_received));
    check(parity_errors == 2, $sformatf("parity errors %0d", parity_errors));
    check(xin_req == 8'b0010_0100, $sformatf("xin_req %b", xin_req));
    dat_before = rx_dat_credits;

    // exact latency from the grant register
    start = cycle;
    grant(3'd2);
    tick(24);
    check(xin_beats.size() == 8, $sformatf("beats %0d", xin_beats.size()));
    if (xin_beats.size() > 0) begin
      check(xin_beats[0].cycle - (start + 1) == XIN_LATENCY, $sformatf("grant latency %0d", xin_beats[0].cycle - (start + 1)));
      $display("  grant register to first xin beat: %0d", xin_beats[0].cycle - (start + 1));
    end
    expect_xin_line(0, a);
    check(xin_req == 8'b0010_0100, "second line for destination 2 still requested");
    check(rx_dat_credits == dat_before + 8, $sformatf("data credits %0d after one line", rx_dat_credits - dat_before));

    // back-to-back grants, no gap
    grant(3'd5);
    tick(7);
    grant(3'd2);
    tick(14);
    check(xin_beats.size() == 24, $sformatf("beats %0d", xin_beats.size()));
    if (xin_beats.size() == 24) begin
      check(xin_beats[16].cycle == xin_beats[8].cycle + 8, "gap between back-to-back lines");
      expect_xin_line(8, b);
      expect_xin_line(16, c);
    end
    check(xin_req == 8'b0, "no line left");
  endtask

  // ingress at full rate: lines stream in while a scheduler grants one line per eight cycles
  task automatic test_ingress_rate();
    int lines = 48;
    int granted = 0;
    int last_grant = -100;
    int dest_pointer = 0;
    int first_in;
    int last_in;
    int first_beat_index;
    line_t sent [$];
    $display("test ingress rate");
    for (int i = 0; i < lines; i++) begin
      line_t l;
      l = '{dest: 3'((i * 3) % 8), kind: 1'(i % 2), tag: 8'(i), cancel: 1'b0, base: {32'(i), 32'hDEAD_0000 + 32'(i)}, bad_beat: (i % 7 == 3) ? 2 : -1};
      lines_to_send.push_back(l);
      sent.push_back(l);
    end
    first_beat_index = xin_beats.size();
    first_in = -1;
    for (int t = 0; t < 1000 && granted < lines; t++) begin
      if (lnk_rx_dat_valid && first_in < 0) first_in = cycle;
      if (cycle + 1 - last_grant >= 8 && xin_req != 0) begin
        for (int k = 0; k < 8; k++) begin
          int d;
          d = (dest_pointer + k) % 8;
          if (xin_req[d]) begin
            xin_grant_valid = 1;
            xin_grant_dest = 3'(d);
            dest_pointer = d + 1;
            break;
          end
        end
        last_grant = cycle + 1;
        granted++;
      end
      tick();
      xin_grant_valid = 0;
    end
    tick(12);
    last_in = cycle;
    check(granted == lines, $sformatf("granted %0d of %0d", granted, lines));
    check(xin_beats.size() - first_beat_index == 8 * lines, $sformatf("beats %0d", xin_beats.size() - first_beat_index));
    begin
      int gaps = 0;
      for (int k = first_beat_index + 1; k < xin_beats.size(); k++) begin
        if (xin_beats[k].cycle != xin_beats[k - 1].cycle + 1) gaps++;
      end
      $display("  ingress: %0d lines, %0d beats out, %0d gaps, first beat out %0d cycles after the first beat in",
               lines, xin_beats.size() - first_beat_index, gaps, xin_beats[first_beat_index].cycle - first_in);
      $display("  ingress line_cycles %0.2f", real'(xin_beats[xin_beats.size() - 1].cycle - xin_beats[first_beat_index].cycle + 1) / lines);
      check(gaps == 0, "gaps in the crossbar stream");
    end
    // every destination gets its lines in arrival order
    begin
      line_t by_dest [8][$];
      foreach (sent[i]) by_dest[sent[i].dest].push_back(sent[i]);
      for (int k = first_beat_index; k + 7 < xin_beats.size(); k += 8) begin
        int d;
        d = xin_ctls[k][2:0];
        if (by_dest[d].size() == 0) begin
          check(0, "line for a destination with nothing sent");
        end else begin
          expect_xin_line(k, by_dest[d].pop_front());
        end
      end
    end
    check(last_in > 0, "run ended");
  endtask

  // egress: halves, parity regenerated, second-half limit
  task automatic test_egress();
    line_t lines [6];
    string expected;
    string seen;
    $display("test egress");
    for (int s = 0; s < 6; s++) begin
      lines[s] = '{dest: 3'(s), kind: 1'(s % 2), tag: 8'(8'h60 + s), cancel: 1'(s == 4), base: {32'(s), 32'hBEEF_0000}, bad_beat: (s == 2) ? 6 : -1};
      egress_to_send.push_back(lines[s]);
    end
    cfg_limit = 4'd2;
    tick(60);
    check(tx_beats.size() == 0, "egress without data credits");
    tx_dat_owed = 48 * 4;
    tick(120);
    check(tx_beats.size() == 48, $sformatf("egress beats %0d", tx_beats.size()));
    seen = "";
    for (int h = 0; h + 3 < tx_beats.size(); h += 4) begin
      seen = {seen, $sformatf("%s%0d ", tx_ctls[h][12] ? "S" : "C", tx_ctls[h][2:0])};
      for (int b = 0; b < 4; b++) begin
        int s;
        int beat;
        s = tx_ctls[h][2:0];
        beat = 4 * tx_ctls[h][12] + b;
        check(tx_ctls[h + b] == {lines[s].cancel, 2'(b), tx_ctls[h][12], lines[s].tag, lines[s].kind, 3'(s)}, $sformatf("egress ctl %h", tx_ctls[h + b]));
        check(tx_beats[h + b].data == beat_value(lines[s].base, beat), "egress data");
        check(tx_parities[h + b] == (parity_of(tx_beats[h + b].data) ^ ((beat == lines[s].bad_beat) ? 8'hFF : 8'h00)), "egress parity");
      end
    end
    expected = "C1 C2 C3 S1 C4 S2 C5 S3 C0 S4 S5 S0 ";
    $display("  order with limit 2: %s", seen);
    check(seen == expected, $sformatf("order %s, expected %s", seen, expected));
    check(egress_credits == EGRESS_LINES + 6, $sformatf("egress credits %0d", egress_credits));
  endtask

  // egress order from a fixed load: lines wait without data credits, then go one half at a time
  task automatic egress_order(input logic [31:0] weights, input logic [3:0] limit, input int sources [$], input string expected);
    string seen;
    int first;
    do_reset();
    cfg_weight = weights;
    cfg_limit = limit;
    first = tx_beats.size();
    foreach (sources[i]) begin
      egress_to_send.push_back('{dest: 3'(sources[i]), kind: 1'b0, tag: 8'(i), cancel: 1'b0, base: {32'(i), 32'h1234_0000}, bad_beat: -1});
    end
    tick(8 * sources.size() + 12);
    tx_dat_owed = 8 * sources.size();
    tick(8 * sources.size() + 40);
    seen = "";
    for (int h = first; h + 3 < tx_beats.size(); h += 4) begin
      seen = {seen, $sformatf("%s%0d ", tx_ctls[h][12] ? "S" : "C", tx_ctls[h][2:0])};
    end
    $display("  order with weights %h, limit %0d: %s", weights, limit, seen);
    check(seen == expected, $sformatf("order %s, expected %s", seen, expected));
  endtask

  // egress at full rate, with weights, from several sources
  task automatic test_egress_rate();
    int lines = 48;
    int first_index;
    int gaps = 0;
    int critical_done [8][$];
    $display("test egress rate");
    cfg_limit = 4'd4;
    cfg_weight = 32'h0000_3021;
    first_index = tx_beats.size();
    tx_dat_owed = 8 * lines + 8;
    tick(10);
    for (int i = 0; i < lines; i++) begin
      line_t l;
      l = '{dest: 3'((i * 5) % 8), kind: 1'b0, tag: 8'(i), cancel: 1'b0, base: {32'(i), 32'hF00D_0000}, bad_beat: -1};
      egress_to_send.push_back(l);
    end
    tick(8 * lines + 60);
    check(tx_beats.size() - first_index == 8 * lines, $sformatf("egress beats %0d", tx_beats.size() - first_index));
    for (int k = first_index + 1; k < tx_beats.size(); k++) begin
      if (tx_beats[k].cycle != tx_beats[k - 1].cycle + 1) gaps++;
    end
    $display("  egress: %0d lines, %0d gaps, line_cycles %0.2f", lines, gaps,
             real'(tx_beats[tx_beats.size() - 1].cycle - tx_beats[first_index].cycle + 1) / lines);
    check(gaps == 0, "gaps in the egress stream");

    // per source, critical halves and second halves each in arrival order, critical before second
    for (int h = first_index; h + 3 < tx_beats.size(); h += 4) begin
      int s;
      int tag;
      s = tx_ctls[h][2:0];
      tag = tx_ctls[h][11:4];
      if (!tx_ctls[h][12]) begin
        critical_done[s].push_back(tag);
      end else begin
        check(critical_done[s].size() > 0 && critical_done[s][0] == tag, $sformatf("second half of tag %0d out of order", tag));
        if (critical_done[s].size() > 0) void'(critical_done[s].pop_front());
      end
    end
    check(egress_credits == EGRESS_LINES + 6 + lines, $sformatf("egress credits %0d", egress_credits));
  endtask

  initial begin
    string which;
    int weighted_sources [$] = '{1, 1, 1, 2, 2};
    clear_inputs();
    if (!$value$plusargs("test=%s", which)) which = "all";
    do_reset();
    if (which == "all" || which == "reset") begin
      test_reset();
      do_reset();
      test_reset_traffic();
    end
    if (which == "all" || which == "requests") begin
      do_reset();
      test_requests();
    end
    if (which == "all" || which == "store") begin
      do_reset();
      test_store_full();
    end
    if (which == "all" || which == "scoreboard") begin
      do_reset();
      test_scoreboard();
    end
    if (which == "all" || which == "ingress") begin
      do_reset();
      test_ingress();
      test_ingress_rate();
    end
    if (which == "all" || which == "egress") begin
      do_reset();
      test_egress();
      test_egress_rate();
      egress_order(32'h0000_0030, 4'd15, weighted_sources, "C1 C1 C1 C2 C2 S1 S2 S1 S2 S1 ");
      egress_order(32'h0000_0030, 4'd0, weighted_sources, "C1 C1 S1 S1 C1 C2 S1 C2 S2 S2 ");
    end
    if (errors == 0) begin
      $display("PASS tb_port %s", which);
    end else begin
      $display("FAIL tb_port %s: %0d errors", which, errors);
    end
    $finish;
  end

endmodule
