module tb_serializer;
  import chp_pkg::*;

  localparam int LINES = 96;
  localparam int WAKE_LATENCY = 3;
  localparam int REQUESTS = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #5 clk = ~clk;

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

  chp_serializer dut (.*);

  // lines, some differing from a neighbour in one bit only
  logic [ADDR_W-1:0] line_addr [LINES];

  // port stores
  bit  slot_busy   [NUM_PORTS][STORE_SLOTS];
  bit  slot_pended [NUM_PORTS][STORE_SLOTS];
  int  slot_line   [NUM_PORTS][STORE_SLOTS];
  int  slot_tag    [NUM_PORTS][STORE_SLOTS];
  int  slot_opcode [NUM_PORTS][STORE_SLOTS];
  bit  slot_next_valid [NUM_PORTS][STORE_SLOTS];
  int  slot_next_port  [NUM_PORTS][STORE_SLOTS];
  int  slot_next_slot  [NUM_PORTS][STORE_SLOTS];

  // table model
  int  entry_line [TABLE_DEPTH];
  int  line_entry [LINES];
  bit  line_active [LINES];
  // per-line queue of admitted requests not yet broadcast
  int  waiting_port [LINES][1024];
  int  waiting_tag  [LINES][1024];
  int  waiting_head [LINES];
  int  waiting_count [LINES];
  int  expect_port [$];
  int  expect_slot [$];
  bit  expect_pend [$];
  int  comp_ready  [TABLE_DEPTH];
  bit  comp_armed  [TABLE_DEPTH];

  // wake returns in flight
  int  ret_due [$];
  int  ret_port [$];
  int  ret_slot [$];
  int  ret_txn [$];

  int  cycle = 0;
  int  errors = 0;
  int  offered = 0;
  int  admitted_count = 0;
  int  broadcasts = 0;
  int  completions = 0;
  int  ev_admitted_count = 0;
  int  ev_pended_count = 0;
  int  line_span = 6;
  int  comp_delay_max = 12;
  int  offer_port;
  int  offer_slot;
  int  offer_line;
  int  tag_counter = 0;
  bit  generating = 1'b1;
  bit  consumed = 1'b0;

  // coverage
  int  cov_alloc = 0;
  int  cov_append = 0;
  int  cov_takeover = 0;
  int  cov_single_wake = 0;
  int  cov_pending_wake = 0;
  int  cov_append_pending = 0;
  int  cov_append_single_comp = 0;
  int  cov_full = 0;
  int  cov_link_wake_port = 0;
  int  max_occupancy = 0;

  function automatic int find_line(input logic [ADDR_W-1:0] addr);
    for (int l = 0; l < LINES; l++) begin
      if (line_addr[l] == addr) begin
        return l;
      end
    end
    return -1;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic new_offer();
    int port;
    int slot;
    arb_valid = 1'b0;
    if (!generating || offered >= REQUESTS || ($urandom % 8) == 0) begin
      return;
    end
    port = $urandom % NUM_PORTS;
    slot = -1;
    for (int s = 0; s < STORE_SLOTS; s++) begin
      if (!slot_busy[port][s] && slot < 0) begin
        slot = s;
      end
    end
    if (slot < 0) begin
      return;
    end
    offer_port = port;
    offer_slot = slot;
    offer_line = $urandom % line_span;
    slot_busy[port][slot] = 1'b1;
    slot_pended[port][slot] = 1'b0;
    slot_line[port][slot] = offer_line;
    slot_tag[port][slot] = tag_counter % 256;
    slot_opcode[port][slot] = 1 + ($urandom % 3);
    tag_counter++;
    offered++;
    arb_valid = 1'b1;
    arb_port = PORT_W'(port);
    arb_slot = SLOT_W'(slot);
    arb_addr = line_addr[offer_line];
    arb_tag = TAG_W'(slot_tag[port][slot]);
    arb_opcode = OPC_W'(slot_opcode[port][slot]);
  endtask

  // coverage, sampled before each rising edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.alloc) cov_alloc++;
      if (dut.proc && dut.hit && !dut.takeover) cov_append++;
      if (dut.proc && dut.takeover) cov_takeover++;
      if ((dut.comp_hot & dut.nonempty_q & dut.single) != '0) cov_single_wake++;
      if ((dut.comp_hot & dut.nonempty_q & ~dut.single) != '0) cov_pending_wake++;
      if (dut.proc && (dut.match & dut.pending_q) != '0) cov_append_pending++;
      if (dut.proc && (dut.match & dut.comp_hot & dut.nonempty_q & dut.single) != '0) cov_append_single_comp++;
      if (arb_valid && !dut.free_valid_q) cov_full++;
      if ((cmd_link_valid & cmd_wake_valid) != '0) cov_link_wake_port++;
    end
  end

  // outputs of the last rising edge, then inputs for the next one
  always @(negedge clk) begin
    int wakes;
    int line;
    int head;
    int comp_pick;
    bit admit;
    bit pend;
    if (rst_n) begin
      cycle++;
      if (cycle > 400000) begin
        $display("FAIL tb_serializer: timeout with %0d offered, %0d admitted, %0d broadcasts", offered, admitted_count, broadcasts);
        $finish;
      end

      if (int'(ev_occupancy) > max_occupancy) max_occupancy = int'(ev_occupancy);
      if (int'(ev_occupancy) > TABLE_DEPTH) fail("occupancy above the table depth");

      // dispositions
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (cmd_req_valid[p]) begin
          if (expect_port.size() == 0) begin
            fail("unexpected cmd_req");
          end else begin
            if (expect_port[0] != p || expect_slot[0] != int'(cmd_req_slot) || expect_pend[0] != cmd_req_pend) begin
              fail($sformatf("cmd_req port %0d slot %0d pend %0d, expected port %0d slot %0d pend %0d",
                             p, cmd_req_slot, cmd_req_pend, expect_port[0], expect_slot[0], expect_pend[0]));
            end
            void'(expect_port.pop_front());
            void'(expect_slot.pop_front());
            void'(expect_pend.pop_front());
          end
          if (cmd_req_pend) begin
            slot_pended[p][cmd_req_slot] = 1'b1;
            slot_next_valid[p][cmd_req_slot] = 1'b0;
          end else begin
            slot_busy[p][cmd_req_slot] = 1'b0;
          end
        end
      end
      if (expect_port.size() != 0) begin
        fail("missing cmd_req");
        expect_port.delete();
        expect_slot.delete();
        expect_pend.delete();
      end

      // link before wake, as the port does
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (cmd_link_valid[p]) begin
          if (!slot_pended[p][cmd_link_slot]) begin
            fail($sformatf("link to port %0d slot %0d that is not pended", p, cmd_link_slot));
          end
          slot_next_valid[p][cmd_link_slot] = 1'b1;
          slot_next_port[p][cmd_link_slot] = int'(cmd_link_port);
          slot_next_slot[p][cmd_link_slot] = int'(cmd_link_next);
        end
      end
      wakes = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (cmd_wake_valid[p]) begin
          wakes++;
          if (!slot_pended[p][cmd_wake_slot]) begin
            fail($sformatf("wake of port %0d slot %0d that is not pended", p, cmd_wake_slot));
          end
          ret_due.push_back(cycle + WAKE_LATENCY);
          ret_port.push_back(p);
          ret_slot.push_back(int'(cmd_wake_slot));
          ret_txn.push_back(int'(cmd_wake_txn));
        end
      end
      if (wakes > 1) fail("two wakes in one cycle");

      // broadcast order per line
      if (bc_valid) begin
        broadcasts++;
        line = find_line(bc_addr);
        if (line < 0) begin
          fail("broadcast of an unknown address");
        end else if (waiting_count[line] == 0) begin
          fail($sformatf("broadcast of line %0d with nobody waiting", line));
        end else begin
          head = waiting_head[line];
          if (waiting_port[line][head] != int'(bc_port) || waiting_tag[line][head] != int'(bc_tag)) begin
            fail($sformatf("line %0d broadcast port %0d tag %0d out of order, expected port %0d tag %0d",
                           line, bc_port, bc_tag, waiting_port[line][head], waiting_tag[line][head]));
          end
          waiting_head[line] = (head + 1) % 1024;
          waiting_count[line]--;
          if (line_active[line]) fail($sformatf("line %0d broadcast while active", line));
          if (line_entry[line] >= 0) begin
            if (int'(bc_txn) != line_entry[line]) begin
              fail($sformatf("line %0d broadcast as %0d, its entry is %0d", line, bc_txn, line_entry[line]));
            end
          end else begin
            if (int'(bc_txn) >= TABLE_DEPTH || entry_line[bc_txn] >= 0) begin
              fail($sformatf("line %0d allocated entry %0d which is busy", line, bc_txn));
            end
            line_entry[line] = int'(bc_txn);
            entry_line[bc_txn] = line;
          end
          line_active[line] = 1'b1;
          comp_armed[bc_txn] = 1'b1;
          comp_ready[bc_txn] = cycle + ($urandom % (comp_delay_max + 1));
        end
      end
      if (ev_admitted) ev_admitted_count++;
      if (ev_pended) ev_pended_count++;

      // wake returns due now
      wake_valid = '0;
      for (int i = 0; i < ret_due.size(); i++) begin
        if (ret_due[i] == cycle) begin
          int p;
          int s;
          p = ret_port[i];
          s = ret_slot[i];
          if (wake_valid[p]) fail("two wake returns from one port");
          wake_valid[p] = 1'b1;
          wake_txn[p] = TXN_W'(ret_txn[i]);
          wake_opcode[p] = OPC_W'(slot_opcode[p][s]);
          wake_tag[p] = TAG_W'(slot_tag[p][s]);
          wake_addr[p] = line_addr[slot_line[p][s]];
          wake_next_valid[p] = slot_next_valid[p][s];
          wake_next_port[p] = PORT_W'(slot_next_port[p][s]);
          wake_next_slot[p] = SLOT_W'(slot_next_slot[p][s]);
          slot_busy[p][s] = 1'b0;
          slot_pended[p][s] = 1'b0;
        end
      end
      while (ret_due.size() > 0 && ret_due[0] <= cycle) begin
        void'(ret_due.pop_front());
        void'(ret_port.pop_front());
        void'(ret_slot.pop_front());
        void'(ret_txn.pop_front());
      end

      // one completion
      comp_pick = -1;
      for (int t = 0; t < TABLE_DEPTH; t++) begin
        if (comp_armed[t] && comp_ready[t] <= cycle && (comp_pick < 0 || ($urandom % 2) == 0)) begin
          comp_pick = t;
        end
      end
      comp_valid = comp_pick >= 0;
      comp_txn = TXN_W'(comp_pick < 0 ? 0 : comp_pick);

      // admission at the next edge
      if (consumed || !arb_valid) begin
        new_offer();
      end
      admit = arb_valid && !arb_hold;
      consumed = admit;
      if (admit) begin
        admitted_count++;
        pend = line_entry[offer_line] >= 0;
        if (pend && comp_pick == line_entry[offer_line] && waiting_count[offer_line] == 0) begin
          pend = 1'b0;
        end
        head = (waiting_head[offer_line] + waiting_count[offer_line]) % 1024;
        waiting_port[offer_line][head] = offer_port;
        waiting_tag[offer_line][head] = slot_tag[offer_port][offer_slot];
        waiting_count[offer_line]++;
        expect_port.push_back(offer_port);
        expect_slot.push_back(offer_slot);
        expect_pend.push_back(pend);
      end

      // completion takes effect at the same edge
      if (comp_pick >= 0) begin
        completions++;
        comp_armed[comp_pick] = 1'b0;
        line = entry_line[comp_pick];
        line_active[line] = 1'b0;
        if (waiting_count[line] == 0) begin
          line_entry[line] = -1;
          entry_line[comp_pick] = -1;
        end
      end

    end
  end

  initial begin
    for (int l = 0; l < LINES; l++) begin
      line_addr[l] = {$urandom, $urandom} & {ADDR_W{1'b1}};
      if (l % 2 == 1) begin
        line_addr[l] = line_addr[l - 1] ^ (ADDR_W'(1) << ($urandom % ADDR_W));
      end
    end
    for (int t = 0; t < TABLE_DEPTH; t++) begin
      entry_line[t] = -1;
    end
    for (int l = 0; l < LINES; l++) begin
      line_entry[l] = -1;
      waiting_head[l] = 0;
      waiting_count[l] = 0;
    end
    arb_valid = 1'b0;
    arb_opcode = '0;
    arb_tag = '0;
    arb_addr = '0;
    arb_port = '0;
    arb_slot = '0;
    comp_valid = 1'b0;
    comp_txn = '0;
    wake_valid = '0;
    wake_txn = '0;
    wake_opcode = '0;
    wake_tag = '0;
    wake_addr = '0;
    wake_next_valid = '0;
    wake_next_port = '0;
    wake_next_slot = '0;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // few lines: hits, appends, takeovers and wakes
    line_span = 6;
    comp_delay_max = 12;
    wait (offered >= REQUESTS / 2);

    // many lines and slow completions: the table fills
    line_span = LINES;
    comp_delay_max = 120;
    wait (offered >= REQUESTS);
    generating = 1'b0;

    repeat (3000) @(posedge clk);

    for (int l = 0; l < LINES; l++) begin
      if (waiting_count[l] != 0) fail($sformatf("line %0d still has %0d requests", l, waiting_count[l]));
      if (line_entry[l] >= 0) fail($sformatf("line %0d still holds entry %0d", l, line_entry[l]));
    end
    if (dut.valid_q != '0) fail("table not empty at the end");
    if (ev_occupancy != '0) fail("occupancy not zero at the end");
    if (broadcasts != admitted_count) fail($sformatf("%0d broadcasts for %0d requests", broadcasts, admitted_count));
    if (ev_admitted_count + ev_pended_count != admitted_count) fail("admitted and pended events do not add up");

    $display("depth %0d: %0d requests, %0d broadcasts, %0d admitted, %0d pended, peak occupancy %0d",
             TABLE_DEPTH, admitted_count, broadcasts, ev_admitted_count, ev_pended_count, max_occupancy);
    $display("cover alloc %0d append %0d takeover %0d wake_single %0d wake_pending %0d append_while_pending %0d",
             cov_alloc, cov_append, cov_takeover, cov_single_wake, cov_pending_wake, cov_append_pending);
    $display("cover append_at_single_completion %0d table_full %0d link_and_wake_one_cycle %0d",
             cov_append_single_comp, cov_full, cov_link_wake_port);
    if (cov_alloc == 0 || cov_append == 0 || cov_takeover == 0 || cov_single_wake == 0 || cov_pending_wake == 0 ||
        cov_append_pending == 0 || cov_append_single_comp == 0 || cov_full == 0) begin
      fail("a case was not covered");
    end
    if (max_occupancy != TABLE_DEPTH) fail("the table never filled");
    if (errors == 0) begin
      $display("PASS tb_serializer");
    end else begin
      $display("FAIL tb_serializer: %0d errors", errors);
    end
    $finish;
  end

endmodule
