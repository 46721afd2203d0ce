module tb_req_arb;
  import chp_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #5 clk = ~clk;

  logic [NUM_PORTS-1:0]               req_valid;
  logic [NUM_PORTS-1:0][OPC_W-1:0]    req_opcode;
  logic [NUM_PORTS-1:0][TAG_W-1:0]    req_tag;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]   req_addr;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]   req_slot;
  logic [NUM_PORTS-1:0]               req_credit;
  logic                               arb_valid;
  logic [OPC_W-1:0]                   arb_opcode;
  logic [TAG_W-1:0]                   arb_tag;
  logic [ADDR_W-1:0]                  arb_addr;
  logic [PORT_W-1:0]                  arb_port;
  logic [SLOT_W-1:0]                  arb_slot;
  logic                               arb_hold;

  chp_req_arb dut (.*);

  int  credits [NUM_PORTS];
  int  sent [NUM_PORTS];
  int  taken [NUM_PORTS];
  int  expect_tag [NUM_PORTS][256];
  int  expect_head [NUM_PORTS];
  int  expect_count [NUM_PORTS];
  int  cycle = 0;
  int  errors = 0;
  int  hold_rate = 0;
  bit  offering [NUM_PORTS];
  int  window_taken = 0;
  int  window_cycles = 0;
  bit  counting = 1'b0;
  int  max_gap = 0;
  int  last_grant [NUM_PORTS];

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // port side: credit counter, one offer per cycle while credit remains
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (req_credit[p]) credits[p]++;
        if (credits[p] > TOP_REQ_CREDITS) fail($sformatf("port %0d holds %0d credits", p, credits[p]));
      end

      // the register's request leaves at the next edge unless held
      arb_hold = hold_rate > 0 && ($urandom % 100) < hold_rate;
      if (arb_valid && !arb_hold) begin
        int p;
        p = int'(arb_port);
        if (expect_count[p] == 0) begin
          fail("request from a port that sent none");
        end else begin
          int tag;
          tag = expect_tag[p][expect_head[p]];
          if (int'(arb_tag) != tag || arb_addr != {8'(p), 32'(tag)} || int'(arb_slot) != tag % 64 ||
              int'(arb_opcode) != 1 + tag % 3) begin
            fail($sformatf("port %0d request out of order or corrupted", p));
          end
          expect_head[p] = (expect_head[p] + 1) % 256;
          expect_count[p]--;
        end
        taken[p]++;
        if (counting) window_taken++;
        for (int q = 0; q < NUM_PORTS; q++) begin
          if (offering[q] && expect_count[q] > 0 && q != p && cycle - last_grant[q] > max_gap) max_gap = cycle - last_grant[q];
        end
        last_grant[p] = cycle;
      end
      if (counting) window_cycles++;

      for (int p = 0; p < NUM_PORTS; p++) begin
        req_valid[p] = 1'b0;
        if (offering[p] && credits[p] > 0 && (hold_rate == 0 || ($urandom % 8) != 0)) begin
          req_valid[p] = 1'b1;
          req_tag[p] = TAG_W'(sent[p]);
          req_addr[p] = {8'(p), 32'(sent[p] % 256)};
          req_slot[p] = SLOT_W'(sent[p] % 64);
          req_opcode[p] = OPC_W'(1 + (sent[p] % 256) % 3);
          expect_tag[p][(expect_head[p] + expect_count[p]) % 256] = sent[p] % 256;
          expect_count[p]++;
          sent[p]++;
          credits[p]--;
        end
      end
    end
  end

  initial begin
    req_valid = '0;
    req_opcode = '0;
    req_tag = '0;
    req_addr = '0;
    req_slot = '0;
    arb_hold = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      credits[p] = TOP_REQ_CREDITS;
      expect_head[p] = 0;
      expect_count[p] = 0;
      offering[p] = 1'b0;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // one port alone
    offering[3] = 1'b1;
    repeat (50) @(posedge clk);
    counting = 1'b1;
    repeat (400) @(posedge clk);
    counting = 1'b0;
    $display("port 3 alone: %0d requests in %0d cycles", window_taken, window_cycles);
    offering[3] = 1'b0;
    repeat (20) @(posedge clk);

    // every port, serializer holding at random
    for (int p = 0; p < NUM_PORTS; p++) begin
      offering[p] = 1'b1;
      last_grant[p] = cycle;
    end
    hold_rate = 30;
    repeat (3000) @(posedge clk);
    hold_rate = 0;
    window_taken = 0;
    window_cycles = 0;
    counting = 1'b1;
    repeat (400) @(posedge clk);
    counting = 1'b0;
    $display("all ports: %0d requests in %0d cycles, longest wait of an offering port %0d cycles", window_taken,
             window_cycles, max_gap);
    if (window_taken < window_cycles - 1) fail("arbiter below one request per cycle with every port offering");
    if (max_gap > 4 * NUM_PORTS) fail("a port waited too long");

    // drain
    for (int p = 0; p < NUM_PORTS; p++) begin
      offering[p] = 1'b0;
    end
    repeat (50) @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (credits[p] != TOP_REQ_CREDITS) fail($sformatf("port %0d ends with %0d credits", p, credits[p]));
      if (taken[p] != sent[p]) fail($sformatf("port %0d sent %0d, %0d taken", p, sent[p], taken[p]));
    end
    if (errors == 0) begin
      $display("PASS tb_req_arb");
    end else begin
      $display("FAIL tb_req_arb: %0d errors", errors);
    end
    $finish;
  end

endmodule
