module tb_merge;
  import chp_pkg::*;

  localparam int TRANSACTIONS = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #5 clk = ~clk;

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
  logic                               comp_valid;
  logic [TXN_W-1:0]                   comp_txn;
  logic                               ev_illegal;
  logic [TXN_W-1:0]                   ev_illegal_txn;
  logic [PORT_W-1:0]                  ev_illegal_port;

  chp_merge dut (.*);

  // transaction model
  bit  busy [TABLE_DEPTH];
  bit  complete [TABLE_DEPTH];
  int  requester [TABLE_DEPTH];
  bit  answered [TABLE_DEPTH][NUM_PORTS];
  int  answer_state [TABLE_DEPTH][NUM_PORTS];
  bit  answer_data [TABLE_DEPTH][NUM_PORTS];
  int  last_cycle [TABLE_DEPTH];
  bit  done_owed [TABLE_DEPTH];
  bit  done_sent [TABLE_DEPTH];

  int  cycle = 0;
  int  errors = 0;
  int  started = 0;
  int  merged = 0;
  int  illegal_count = 0;
  int  illegal_events = 0;
  int  latency_max = 0;
  int  latency_quiet_max = 0;
  int  latency_quiet_count = 0;
  int  done_latency_quiet_max = 0;
  int  comps = 0;
  int  dones = 0;
  int  multi_complete_cycles = 0;
  int  eight_in_one_cycle = 0;
  int  seven_one_txn = 0;
  int  resp_rate = 4;
  int  done_given [TABLE_DEPTH];
  bit  quiet = 1'b0;
  bit  running = 1'b1;

  // illegal combinations seen, by kind
  int  kind_two_owners = 0;
  int  kind_owner_and_shared = 0;
  int  kind_bad_code = 0;
  int  kind_legal_owner = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int random_state();
    int pick;
    pick = $urandom % 100;
    if (pick < 55) return 0;
    if (pick < 80) return 1;
    if (pick < 86) return 2;
    if (pick < 91) return 3;
    if (pick < 96) return 4;
    return 5 + ($urandom % 3);
  endfunction

  always @(negedge clk) begin
    int owners;
    int strongest;
    bit shared;
    bit owner_me;
    bit bad;
    bit expect_illegal;
    int expect_data;
    int t;
    int finishing;
    bit free_found;
    int hits;
    int txn_hits [TABLE_DEPTH];
    if (rst_n) begin
      cycle++;
      if (cycle > 200000) begin
        $display("FAIL tb_merge: timeout");
        $finish;
      end

      // merged response of the last edge
      if (mrsp_valid != '0) begin
        t = int'(mrsp_txn);
        if ((mrsp_valid & (mrsp_valid - 1'b1)) != '0) fail("merged response to two ports");
        if (t >= TABLE_DEPTH || !busy[t] || !complete[t]) begin
          fail($sformatf("merged response for %0d which is not complete", t));
        end else begin
          if (mrsp_valid != (NUM_PORTS'(1) << requester[t])) fail($sformatf("txn %0d merged response to the wrong port", t));
          owners = 0;
          strongest = 0;
          shared = 1'b0;
          owner_me = 1'b0;
          bad = 1'b0;
          expect_data = 0;
          for (int p = 0; p < NUM_PORTS; p++) begin
            if (answered[t][p]) begin
              if (answer_state[t][p] >= 2 && answer_state[t][p] <= 4) owners++;
              if (answer_state[t][p] == 1) shared = 1'b1;
              if (answer_state[t][p] == 2 || answer_state[t][p] == 4) owner_me = 1'b1;
              if (answer_state[t][p] >= 5) bad = 1'b1;
              if (answer_state[t][p] <= 4 && answer_state[t][p] > strongest) strongest = answer_state[t][p];
              if (answer_data[t][p]) expect_data = expect_data | (1 << p);
            end
          end
          expect_illegal = owners >= 2 || (owner_me && shared) || bad;
          if (owners >= 2) kind_two_owners++;
          if (owners == 1 && owner_me && shared) kind_owner_and_shared++;
          if (bad && owners < 2 && !(owner_me && shared)) kind_bad_code++;
          if (owners == 1 && !expect_illegal) kind_legal_owner++;
          if (int'(mrsp_state) != strongest) fail($sformatf("txn %0d state %0d, expected %0d", t, mrsp_state, strongest));
          if (mrsp_illegal != expect_illegal) fail($sformatf("txn %0d illegal %0d, expected %0d", t, mrsp_illegal, expect_illegal));
          if (int'(mrsp_data_ports) != expect_data) fail($sformatf("txn %0d data ports %0h, expected %0h", t, mrsp_data_ports, expect_data));
          if (ev_illegal != expect_illegal) fail("illegal event does not follow the merged response");
          if (ev_illegal && (int'(ev_illegal_txn) != t || int'(ev_illegal_port) != requester[t])) fail("illegal event fields");
          if (expect_illegal) illegal_count++;
          if (cycle - last_cycle[t] > latency_max) latency_max = cycle - last_cycle[t];
          if (quiet) begin
            latency_quiet_count++;
            if (cycle - last_cycle[t] > latency_quiet_max) latency_quiet_max = cycle - last_cycle[t];
          end
          merged++;
          busy[t] = 1'b0;
          complete[t] = 1'b0;
          done_owed[t] = 1'b1;
          done_given[t] = cycle + ($urandom % 6);
        end
      end else if (ev_illegal) begin
        fail("illegal event without a merged response");
      end
      if (ev_illegal) illegal_events++;

      // completion to the serializer
      if (comp_valid) begin
        t = int'(comp_txn);
        comps++;
        if (t >= TABLE_DEPTH || !done_sent[t]) begin
          fail($sformatf("completion of %0d that no port reported", t));
        end else begin
          if (quiet && cycle - done_given[t] > done_latency_quiet_max) done_latency_quiet_max = cycle - done_given[t];
          done_sent[t] = 1'b0;
        end
      end

      // dones, several per cycle, with numbers past the table mixed in
      done_valid = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        done_txn[p] = '0;
      end
      for (int t2 = 0; t2 < TABLE_DEPTH; t2++) begin
        if (done_owed[t2] && done_given[t2] <= cycle) begin
          int port;
          port = $urandom % NUM_PORTS;
          if (!done_valid[port]) begin
            done_valid[port] = 1'b1;
            done_txn[port] = TXN_W'(t2);
            done_owed[t2] = 1'b0;
            done_sent[t2] = 1'b1;
            done_given[t2] = cycle;
            dones++;
          end
        end
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!done_valid[p] && ($urandom % 16) == 0) begin
          done_valid[p] = 1'b1;
          done_txn[p] = TXN_W'(TABLE_DEPTH + ($urandom % (64 - TABLE_DEPTH)));
        end
      end

      // snoop responses
      srsp_valid = '0;
      hits = 0;
      for (int t2 = 0; t2 < TABLE_DEPTH; t2++) begin
        txn_hits[t2] = 0;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        int choice;
        choice = -1;
        for (int t2 = 0; t2 < TABLE_DEPTH; t2++) begin
          if (busy[t2] && !complete[t2] && requester[t2] != p && !answered[t2][p] && ($urandom % resp_rate) == 0) begin
            if (choice < 0 || ($urandom % 3) == 0) choice = t2;
          end
        end
        if (choice >= 0) begin
          srsp_valid[p] = 1'b1;
          srsp_txn[p] = TXN_W'(choice);
          srsp_state[p] = 3'(random_state());
          srsp_data[p] = ($urandom % 3) == 0;
          answered[choice][p] = 1'b1;
          answer_state[choice][p] = int'(srsp_state[p]);
          answer_data[choice][p] = srsp_data[p];
          txn_hits[choice]++;
          hits++;
        end else if (quiet || ($urandom % 12) == 0) begin
          // out of range, to be ignored
          srsp_valid[p] = 1'b1;
          srsp_txn[p] = TXN_W'(TABLE_DEPTH + ($urandom % (64 - TABLE_DEPTH)));
          srsp_state[p] = 3'(4);
          srsp_data[p] = 1'b1;
        end
      end
      if (srsp_valid == '1) eight_in_one_cycle++;
      finishing = 0;
      for (int t2 = 0; t2 < TABLE_DEPTH; t2++) begin
        int count;
        if (txn_hits[t2] == NUM_PORTS - 1) seven_one_txn++;
        count = 0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (answered[t2][p]) count++;
        end
        if (busy[t2] && !complete[t2] && count == NUM_PORTS - 1) begin
          complete[t2] = 1'b1;
          last_cycle[t2] = cycle;
          finishing++;
        end
      end
      if (finishing > 1) multi_complete_cycles++;

      // start a transaction on a free number
      init_valid = 1'b0;
      if (running && started < TRANSACTIONS && ($urandom % 2) == 0) begin
        t = $urandom % TABLE_DEPTH;
        free_found = !busy[t] && !done_owed[t] && !done_sent[t];
        if (free_found) begin
          init_valid = 1'b1;
          init_txn = TXN_W'(t);
          init_port = PORT_W'($urandom % NUM_PORTS);
          busy[t] = 1'b1;
          complete[t] = 1'b0;
          requester[t] = int'(init_port);
          for (int p = 0; p < NUM_PORTS; p++) begin
            answered[t][p] = 1'b0;
          end
          started++;
        end
      end
    end
  end

  // all seven answers of one transaction in one cycle, alone
  task automatic quiet_phase();
    quiet = 1'b1;
    resp_rate = 1;
  endtask

  initial begin
    init_valid = 1'b0;
    init_txn = '0;
    init_port = '0;
    srsp_valid = '0;
    srsp_txn = '0;
    srsp_state = '0;
    srsp_data = '0;
    done_valid = '0;
    done_txn = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    wait (started >= TRANSACTIONS - 200);
    running = 1'b0;
    repeat (400) @(posedge clk);

    // one transaction at a time for the latency figure
    quiet_phase();
    for (int i = 0; i < 50; i++) begin
      @(negedge clk);
      running = 1'b1;
      wait (started >= TRANSACTIONS - 200 + i + 1);
      @(negedge clk);
      running = 1'b0;
      repeat (20) @(posedge clk);
    end
    repeat (100) @(posedge clk);

    for (int t = 0; t < TABLE_DEPTH; t++) begin
      if (busy[t] || done_owed[t] || done_sent[t]) fail($sformatf("txn %0d left open", t));
    end
    if (merged != started) fail($sformatf("%0d merged responses for %0d transactions", merged, started));
    if (comps != dones) fail($sformatf("%0d completions for %0d dones", comps, dones));
    if (illegal_events != illegal_count) fail("illegal events do not match");

    $display("depth %0d: %0d transactions, %0d merged, %0d illegal, %0d completions", TABLE_DEPTH, started, merged,
             illegal_count, comps);
    $display("cover eight_responses_one_cycle %0d seven_for_one_txn %0d several_complete_one_cycle %0d",
             eight_in_one_cycle, seven_one_txn, multi_complete_cycles);
    $display("cover two_owners %0d owner_beside_shared %0d bad_code_alone %0d legal_owner %0d",
             kind_two_owners, kind_owner_and_shared, kind_bad_code, kind_legal_owner);
    $display("latency last response to merged response: quiet %0d cycles (%0d samples), worst under load %0d",
             latency_quiet_max, latency_quiet_count, latency_max);
    $display("latency done to completion: quiet %0d cycles", done_latency_quiet_max);
    if (eight_in_one_cycle == 0 || seven_one_txn == 0 || multi_complete_cycles == 0 || kind_two_owners == 0 ||
        kind_owner_and_shared == 0 || kind_bad_code == 0 || kind_legal_owner == 0) begin
      fail("a case was not covered");
    end
    if (latency_quiet_max != 2) fail("quiet latency is not 2 edges inside the merge unit");
    if (errors == 0) begin
      $display("PASS tb_merge");
    end else begin
      $display("FAIL tb_merge: %0d errors", errors);
    end
    $finish;
  end

endmodule
