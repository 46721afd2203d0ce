module tb_path;
  import chp_pkg::*;

  localparam int WAKE_LATENCY = 4;
  localparam int SNOOP_TURN = 8;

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
  logic                               comp_valid;
  logic [TXN_W-1:0]                   comp_txn;
  logic [NUM_PORTS-1:0]               cmd_req_valid;
  logic                               cmd_req_pend;
  logic [SLOT_W-1:0]                  cmd_req_slot;
  logic [NUM_PORTS-1:0]               cmd_link_valid;
  logic [SLOT_W-1:0]                  cmd_link_slot;
  logic [PORT_W-1:0]                  cmd_link_port;
  logic [SLOT_W-1:0]                  cmd_link_next;
  logic [NUM_PORTS-1:0]               cmd_wake_valid;
  logic [SLOT_W-1:0]                  cmd_wake_slot;
  logic [TXN_W-1:0]                   cmd_wake_txn;
  logic [NUM_PORTS-1:0]               wake_valid;
  logic [NUM_PORTS-1:0][TXN_W-1:0]    wake_txn;
  logic [NUM_PORTS-1:0][OPC_W-1:0]    wake_opcode;
  logic [NUM_PORTS-1:0][TAG_W-1:0]    wake_tag;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]   wake_addr;
  logic [NUM_PORTS-1:0]               wake_next_valid;
  logic [NUM_PORTS-1:0][PORT_W-1:0]   wake_next_port;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]   wake_next_slot;
  logic                               bc_valid;
  logic [TXN_W-1:0]                   bc_txn;
  logic [OPC_W-1:0]                   bc_opcode;
  logic [PORT_W-1:0]                  bc_port;
  logic [TAG_W-1:0]                   bc_tag;
  logic [ADDR_W-1:0]                  bc_addr;
  logic                               ev_admitted;
  logic                               ev_pended;
  logic [6:0]                         ev_occupancy;
  logic [NUM_PORTS-1:0]               fwd_valid;
  logic [NUM_PORTS-1:0]               fwd_fack;
  logic [NUM_PORTS-1:0][TXN_W-1:0]    fwd_txn;
  logic [NUM_PORTS-1:0][OPC_W-1:0]    fwd_opcode;
  logic [NUM_PORTS-1:0][PORT_W-1:0]   fwd_src_port;
  logic [NUM_PORTS-1:0][TAG_W-1:0]    fwd_tag;
  logic [NUM_PORTS-1:0][ADDR_W-1:0]   fwd_addr;
  logic                               init_valid;
  logic [TXN_W-1:0]                   init_txn;
  logic [PORT_W-1:0]                  init_port;
  logic [NUM_PORTS-1:0]               srsp_valid;
  logic [NUM_PORTS-1:0][TXN_W-1:0]    srsp_txn;
  logic [NUM_PORTS-1:0][2:0]          srsp_state;
  logic [NUM_PORTS-1:0]               srsp_data;
  logic [NUM_PORTS-1:0]               mrsp_valid;
  logic [TXN_W-1:0]                   mrsp_txn;
  logic [2:0]                         mrsp_state;
  logic [NUM_PORTS-1:0]               mrsp_data_ports;
  logic                               mrsp_illegal;
  logic [NUM_PORTS-1:0]               done_valid;
  logic [NUM_PORTS-1:0][TXN_W-1:0]    done_txn;
  logic                               ev_illegal;
  logic [TXN_W-1:0]                   ev_illegal_txn;
  logic [PORT_W-1:0]                  ev_illegal_port;

  chp_req_arb u_arb (.*);
  chp_serializer u_ser (.*);
  chp_bcast u_bcast (.*);
  chp_merge u_merge (.*);

  // port models
  int  credits [NUM_PORTS];
  bit  slot_busy [NUM_PORTS][STORE_SLOTS];
  int  slot_tag [NUM_PORTS][STORE_SLOTS];
  logic [ADDR_W-1:0] slot_addr [NUM_PORTS][STORE_SLOTS];
  int  slot_sent [NUM_PORTS][STORE_SLOTS];
  bit  slot_next_valid [NUM_PORTS][STORE_SLOTS];
  int  slot_next_port [NUM_PORTS][STORE_SLOTS];
  int  slot_next_slot [NUM_PORTS][STORE_SLOTS];
  // wakes in flight, indexed by return cycle modulo 8
  int  wake_due [NUM_PORTS][8];
  int  wake_slot_of [NUM_PORTS][8];
  int  wake_txn_of [NUM_PORTS][8];
  int  snoop_due [NUM_PORTS][64];
  bit  fack_seen [NUM_PORTS][64];
  bit  mrsp_seen [NUM_PORTS][64];
  int  tag_sent_cycle [NUM_PORTS][256];

  int  cycle = 0;
  int  errors = 0;
  int  requests = 0;
  int  broadcasts = 0;
  int  merged = 0;
  int  next_line = 1;
  int  line_pool = 0;
  bit  offering = 1'b0;
  int  offer_port_mask = 0;
  int  latency_quiet = 0;
  int  window_bc = 0;
  int  window_cycles = 0;
  bit  counting = 1'b0;
  bit  quiet = 1'b0;
  int  last_snoop_cycle [64];
  int  response_latency = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      if (cycle > 100000) begin
        $display("FAIL tb_path: timeout");
        $finish;
      end

      // top outputs of the last edge, link commands before wakes
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (req_credit[p]) credits[p]++;
        if (cmd_req_valid[p]) begin
          if (!cmd_req_pend) slot_busy[p][cmd_req_slot] = 1'b0;
          else slot_next_valid[p][cmd_req_slot] = 1'b0;
        end
        if (cmd_link_valid[p]) begin
          slot_next_valid[p][cmd_link_slot] = 1'b1;
          slot_next_port[p][cmd_link_slot] = int'(cmd_link_port);
          slot_next_slot[p][cmd_link_slot] = int'(cmd_link_next);
        end
        if (cmd_wake_valid[p]) begin
          int k;
          k = (cycle + WAKE_LATENCY) % 8;
          wake_due[p][k] = cycle + WAKE_LATENCY;
          wake_slot_of[p][k] = int'(cmd_wake_slot);
          wake_txn_of[p][k] = int'(cmd_wake_txn);
        end
      end

      // FWD and FACK reach every port in one cycle
      if (fwd_valid != '0) begin
        int src;
        int t;
        if (fwd_valid != '1) fail("broadcast missed a port");
        src = int'(fwd_src_port[0]);
        t = int'(fwd_txn[0]);
        broadcasts++;
        if (counting) window_bc++;
        if (fwd_fack != (NUM_PORTS'(1) << src)) fail("FACK not at the requester alone");
        if (quiet) begin
          latency_quiet = cycle - tag_sent_cycle[src][fwd_tag[0]];
        end
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (fwd_txn[p] != fwd_txn[0] || fwd_tag[p] != fwd_tag[0] || fwd_addr[p] != fwd_addr[0] ||
              fwd_src_port[p] != fwd_src_port[0] || fwd_opcode[p] != fwd_opcode[0]) begin
            fail("ports got different broadcasts");
          end
          if (p == src) begin
            fack_seen[p][t] = 1'b1;
          end else begin
            snoop_due[p][t] = cycle + SNOOP_TURN;
          end
        end
      end

      if (mrsp_valid != '0) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (mrsp_valid[p]) begin
            mrsp_seen[p][mrsp_txn] = 1'b1;
            merged++;
            if (quiet) response_latency = cycle - last_snoop_cycle[mrsp_txn];
            if (mrsp_illegal) fail("illegal merged response from legal answers");
          end
        end
      end

      // port outputs for the next edge
      for (int p = 0; p < NUM_PORTS; p++) begin
        req_valid[p] = 1'b0;
        srsp_valid[p] = 1'b0;
        done_valid[p] = 1'b0;
        wake_valid[p] = 1'b0;

        if (wake_due[p][cycle % 8] == cycle) begin
          int s;
          s = wake_slot_of[p][cycle % 8];
          wake_valid[p] = 1'b1;
          wake_txn[p] = TXN_W'(wake_txn_of[p][cycle % 8]);
          wake_opcode[p] = OPC_W'(1);
          wake_tag[p] = TAG_W'(slot_tag[p][s]);
          wake_addr[p] = slot_addr[p][s];
          wake_next_valid[p] = slot_next_valid[p][s];
          wake_next_port[p] = PORT_W'(slot_next_port[p][s]);
          wake_next_slot[p] = SLOT_W'(slot_next_slot[p][s]);
          slot_busy[p][s] = 1'b0;
        end

        for (int t = 0; t < 64; t++) begin
          if (snoop_due[p][t] == cycle && !srsp_valid[p]) begin
            srsp_valid[p] = 1'b1;
            srsp_txn[p] = TXN_W'(t);
            srsp_state[p] = (p == (t % NUM_PORTS)) ? 3'(1) : 3'(0);
            srsp_data[p] = p == 0;
            snoop_due[p][t] = 0;
            last_snoop_cycle[t] = cycle;
          end else if (snoop_due[p][t] == cycle) begin
            snoop_due[p][t] = cycle + 1;
          end
          if (fack_seen[p][t] && mrsp_seen[p][t] && !done_valid[p]) begin
            done_valid[p] = 1'b1;
            done_txn[p] = TXN_W'(t);
            fack_seen[p][t] = 1'b0;
            mrsp_seen[p][t] = 1'b0;
          end
        end

        if (offering && ((offer_port_mask >> p) & 1) == 1 && credits[p] > 0) begin
          int slot;
          slot = -1;
          for (int s = 0; s < STORE_SLOTS; s++) begin
            if (!slot_busy[p][s] && slot < 0) slot = s;
          end
          if (slot >= 0) begin
            slot_busy[p][slot] = 1'b1;
            slot_tag[p][slot] = requests % 256;
            slot_addr[p][slot] = line_pool > 0 ? ADDR_W'(1000 + ($urandom % line_pool)) : ADDR_W'(next_line);
            next_line++;
            req_valid[p] = 1'b1;
            req_opcode[p] = OPC_W'(1);
            req_tag[p] = TAG_W'(slot_tag[p][slot]);
            req_addr[p] = slot_addr[p][slot];
            req_slot[p] = SLOT_W'(slot);
            tag_sent_cycle[p][slot_tag[p][slot]] = cycle;
            credits[p]--;
            requests++;
          end
        end
      end
      if (counting) window_cycles++;
    end
  end

  initial begin
    req_valid = '0;
    req_opcode = '0;
    req_tag = '0;
    req_addr = '0;
    req_slot = '0;
    wake_valid = '0;
    wake_txn = '0;
    wake_opcode = '0;
    wake_tag = '0;
    wake_addr = '0;
    wake_next_valid = '0;
    wake_next_port = '0;
    wake_next_slot = '0;
    srsp_valid = '0;
    srsp_txn = '0;
    srsp_state = '0;
    srsp_data = '0;
    done_valid = '0;
    done_txn = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      credits[p] = TOP_REQ_CREDITS;
      for (int k = 0; k < 8; k++) wake_due[p][k] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // one request alone: latency
    quiet = 1'b1;
    @(negedge clk);
    offer_port_mask = 8'h04;
    offering = 1'b1;
    @(negedge clk);
    offering = 1'b0;
    repeat (60) @(posedge clk);
    quiet = 1'b0;
    $display("request to FWD register: %0d cycles (partition req_ flop to fwd_ input flop: %0d)", latency_quiet,
             latency_quiet + 1);
    $display("last response to merged response register: %0d cycles (srsp_ flop to mrsp_ input flop: %0d)",
             response_latency, response_latency + 1);
    if (latency_quiet + 1 > 5) fail("request path longer than 5 cycles");
    if (response_latency + 1 > 3) fail("response path longer than 3 cycles");

    // distinct lines from every port: rate
    offer_port_mask = 8'hFF;
    offering = 1'b1;
    repeat (200) @(posedge clk);
    counting = 1'b1;
    repeat (1000) @(posedge clk);
    counting = 1'b0;
    $display("distinct lines, every port offering: %0d broadcasts in %0d cycles, depth %0d", window_bc,
             window_cycles, TABLE_DEPTH);

    // few lines: waiters and wakes through the whole chain
    line_pool = 5;
    repeat (3000) @(posedge clk);
    offering = 1'b0;
    repeat (3000) @(posedge clk);

    if (broadcasts != requests) fail($sformatf("%0d broadcasts for %0d requests", broadcasts, requests));
    if (merged != requests) fail($sformatf("%0d merged responses for %0d requests", merged, requests));
    if (u_ser.valid_q != '0) fail("table not empty at the end");
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (credits[p] != TOP_REQ_CREDITS) fail($sformatf("port %0d ends with %0d credits", p, credits[p]));
    end
    $display("%0d requests, %0d broadcasts, %0d merged", requests, broadcasts, merged);
    if (errors == 0) begin
      $display("PASS tb_path");
    end else begin
      $display("FAIL tb_path: %0d errors", errors);
    end
    $finish;
  end

endmodule
