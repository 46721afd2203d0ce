module chp_merge
  import chp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // initialization from the broadcast
  input  logic                               init_valid,
  input  logic [TXN_W-1:0]                   init_txn,
  input  logic [PORT_W-1:0]                  init_port,

  // snoop responses from the partitions
  input  logic [NUM_PORTS-1:0]               srsp_valid,
  input  logic [NUM_PORTS-1:0][TXN_W-1:0]    srsp_txn,
  input  logic [NUM_PORTS-1:0][2:0]          srsp_state,
  input  logic [NUM_PORTS-1:0]               srsp_data,

  // merged response to the requester's partition
  output logic [NUM_PORTS-1:0]               mrsp_valid,
  output logic [TXN_W-1:0]                   mrsp_txn,
  output logic [2:0]                         mrsp_state,
  output logic [NUM_PORTS-1:0]               mrsp_data_ports,
  output logic                               mrsp_illegal,

  // completions from the partitions
  input  logic [NUM_PORTS-1:0]               done_valid,
  input  logic [NUM_PORTS-1:0][TXN_W-1:0]    done_txn,

  // completion to the serializer
  output logic                               comp_valid,
  output logic [TXN_W-1:0]                   comp_txn,

  // illegal combination event
  output logic                               ev_illegal,
  output logic [TXN_W-1:0]                   ev_illegal_txn,
  output logic [PORT_W-1:0]                  ev_illegal_port
);

  // response and done registers
  logic [NUM_PORTS-1:0]               rs_valid_q;
  logic [NUM_PORTS-1:0][TXN_W-1:0]    rs_txn_q;
  logic [NUM_PORTS-1:0][2:0]          rs_state_q;
  logic [NUM_PORTS-1:0]               rs_data_q;
  logic [NUM_PORTS-1:0]               dn_valid_q;
  logic [NUM_PORTS-1:0][TXN_W-1:0]    dn_txn_q;

  // accumulators
  logic [TABLE_DEPTH-1:0][PORT_W-1:0]        requester_q;

  logic [TABLE_DEPTH-1:0]                    send_above_q;
  logic [TABLE_DEPTH-1:0]                    done_pend_q;
  logic [TABLE_DEPTH-1:0]                    done_above_q;

  logic [NUM_PORTS-1:0]               is_s;
  logic [NUM_PORTS-1:0]               is_e;
  logic [NUM_PORTS-1:0]               is_o;
  logic [NUM_PORTS-1:0]               is_m;
  logic [NUM_PORTS-1:0]               is_bad;

  logic [TABLE_DEPTH-1:0]                    ready;
  logic [TABLE_DEPTH-1:0][2:0]               merged_state;
  logic [TABLE_DEPTH-1:0]                    merged_illegal;
  logic [TABLE_DEPTH-1:0][NUM_PORTS-1:0]     merged_data;
  logic [TABLE_DEPTH-1:0]                    send;
  logic                                      send_any;
  logic [TXN_W-1:0]                          send_txn;
  logic [PORT_W-1:0]                         send_port;
  logic [2:0]                                send_state;
  logic                                      send_illegal;
  logic [NUM_PORTS-1:0]                      send_data;

  logic [TABLE_DEPTH-1:0]                    done_set;
  logic [TABLE_DEPTH-1:0]                    done_cand;
  logic [TABLE_DEPTH-1:0]                    done_pick;

  function automatic logic [TABLE_DEPTH-1:0] lowest(input logic [TABLE_DEPTH-1:0] vec);
    logic [TABLE_DEPTH-1:0] below;
    below = vec;
    for (int s = 1; s < TABLE_DEPTH; s = s * 2) begin
      below = below | (below << s);
    end
    lowest = vec & ~(below << 1);
  endfunction

  // round robin: lowest candidate above the last pick, else lowest
  function automatic logic [TABLE_DEPTH-1:0] rotate_pick(input logic [TABLE_DEPTH-1:0] cand,
                                                         input logic [TABLE_DEPTH-1:0] above);
    logic [TABLE_DEPTH-1:0] upper;
    upper = cand & above;
    rotate_pick = (upper != '0) ? lowest(upper) : lowest(cand);
  endfunction

  // bits strictly above the one set in hot
  function automatic logic [TABLE_DEPTH-1:0] above_of(input logic [TABLE_DEPTH-1:0] hot);
    logic [TABLE_DEPTH-1:0] upto;
    upto = hot;
    for (int s = 1; s < TABLE_DEPTH; s = s * 2) begin
      upto = upto | (upto << s);
    end
    above_of = upto & ~hot;
  endfunction

  function automatic logic [TXN_W-1:0] encode(input logic [TABLE_DEPTH-1:0] hot);
    encode = '0;
    for (int t = 0; t < TABLE_DEPTH; t++) begin
      if (hot[t]) begin
        encode = encode | TXN_W'(t);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid_q <= '0;
      rs_txn_q <= '0;
      rs_state_q <= '0;
      rs_data_q <= '0;
      dn_valid_q <= '0;
      dn_txn_q <= '0;
    end else begin
      rs_valid_q <= srsp_valid;
      rs_txn_q <= srsp_txn;
      rs_state_q <= srsp_state;
      rs_data_q <= srsp_data;
      dn_valid_q <= done_valid;
      dn_txn_q <= done_txn;
    end
  end

  // response classes
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      is_s[p] = rs_state_q[p] == ST_S;
      is_e[p] = rs_state_q[p] == ST_E;
      is_o[p] = rs_state_q[p] == ST_O;
      is_m[p] = rs_state_q[p] == ST_M;
      is_bad[p] = rs_state_q[p] > ST_M;
    end
  end

  // per-transaction accumulation
  for (genvar t = 0; t < TABLE_DEPTH; t++) begin : g_txn
    logic acc_clk;
    logic init;
    logic [NUM_PORTS-1:0] hit;
    logic [NUM_PORTS-1:0] owner_hit;
    logic owner_one;
    logic owner_two;
    logic [NUM_PORTS-1:0] requester_hot;
    logic [NUM_PORTS-1:0] seen_d;
    logic [NUM_PORTS-1:0] data_d;
    logic seen_s_d;
    logic seen_e_d;
    logic seen_o_d;
    logic seen_m_d;
    logic multi_d;
    logic bad_d;
    logic active_r;
    logic [PORT_W-1:0] requester_r;
    logic [NUM_PORTS-1:0] seen_r;
    logic [NUM_PORTS-1:0] data_r;
    logic seen_s_r;
    logic seen_e_r;
    logic seen_o_r;
    logic seen_m_r;
    logic multi_r;
    logic bad_r;

    assign requester_q[t] = requester_r;

    assign init = init_valid & (init_txn == TXN_W'(t));

    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        hit[p] = rs_valid_q[p] & (rs_txn_q[p] == TXN_W'(t)) & active_r;
        requester_hot[p] = requester_r == PORT_W'(p);
      end
    end

    // two owners may arrive in one cycle, or one beside an earlier one
    assign owner_hit = hit & (is_e | is_o | is_m);
    assign owner_one = owner_hit != '0;
    assign owner_two = (owner_hit & (owner_hit - 1'b1)) != '0;

    assign seen_d = seen_r | hit;
    assign data_d = data_r | (hit & rs_data_q);
    assign seen_s_d = seen_s_r | ((hit & is_s) != '0);
    assign seen_e_d = seen_e_r | ((hit & is_e) != '0);
    assign seen_o_d = seen_o_r | ((hit & is_o) != '0);
    assign seen_m_d = seen_m_r | ((hit & is_m) != '0);
    assign multi_d = multi_r | owner_two | (owner_one & (seen_e_r | seen_o_r | seen_m_r));
    assign bad_d = bad_r | ((hit & is_bad) != '0);

    // complete when every port but the requester has answered
    assign ready[t] = active_r & ((seen_d | requester_hot) == '1);
    assign merged_data[t] = data_d;
    assign merged_illegal[t] = multi_d | bad_d | ((seen_m_d | seen_e_d) & seen_s_d);

    always_comb begin
      if (seen_m_d) begin
        merged_state[t] = ST_M;
      end else if (seen_o_d) begin
        merged_state[t] = ST_O;
      end else if (seen_e_d) begin
        merged_state[t] = ST_E;
      end else if (seen_s_d) begin
        merged_state[t] = ST_S;
      end else begin
        merged_state[t] = ST_I;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_r <= 1'b0;
      end else if (init) begin
        active_r <= 1'b1;
      end else if (send[t]) begin
        active_r <= 1'b0;
      end
    end

    chp_clock_gate u_gate (
      .clk      (clk),
      .enable   (~rst_n | init | (hit != '0)),
      .test_en  (test_mode),
      .gated_clk(acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      if (!rst_n) begin
        requester_r <= '0;
        seen_r <= '0;
        data_r <= '0;
        seen_s_r <= 1'b0;
        seen_e_r <= 1'b0;
        seen_o_r <= 1'b0;
        seen_m_r <= 1'b0;
        multi_r <= 1'b0;
        bad_r <= 1'b0;
      end else if (init) begin
        requester_r <= init_port;
        seen_r <= '0;
        data_r <= '0;
        seen_s_r <= 1'b0;
        seen_e_r <= 1'b0;
        seen_o_r <= 1'b0;
        seen_m_r <= 1'b0;
        multi_r <= 1'b0;
        bad_r <= 1'b0;
      end else begin
        seen_r <= seen_d;
        data_r <= data_d;
        seen_s_r <= seen_s_d;
        seen_e_r <= seen_e_d;
        seen_o_r <= seen_o_d;
        seen_m_r <= seen_m_d;
        multi_r <= multi_d;
        bad_r <= bad_d;
      end
    end
  end

  // one merged response per cycle
  assign send = rotate_pick(ready, send_above_q);
  assign send_any = ready != '0;

  always_comb begin
    send_port = '0;
    send_state = '0;
    send_illegal = 1'b0;
    send_data = '0;
    for (int t = 0; t < TABLE_DEPTH; t++) begin
      if (send[t]) begin
        send_port = send_port | requester_q[t];
        send_state = send_state | merged_state[t];
        send_illegal = send_illegal | merged_illegal[t];
        send_data = send_data | merged_data[t];
      end
    end
  end

  assign send_txn = encode(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_above_q <= '0;
      mrsp_valid <= '0;
      mrsp_txn <= '0;
      mrsp_state <= '0;
      mrsp_data_ports <= '0;
      mrsp_illegal <= 1'b0;
      ev_illegal <= 1'b0;
      ev_illegal_txn <= '0;
      ev_illegal_port <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        mrsp_valid[p] <= send_any & (send_port == PORT_W'(p));
      end
      ev_illegal <= send_any & send_illegal;
      if (send_any) begin
        send_above_q <= above_of(send);
        mrsp_txn <= send_txn;
        mrsp_state <= send_state;
        mrsp_data_ports <= send_data;
        mrsp_illegal <= send_illegal;
        ev_illegal_txn <= send_txn;
        ev_illegal_port <= send_port;
      end
    end
  end

  // completions, one per cycle to the serializer
  always_comb begin
    for (int t = 0; t < TABLE_DEPTH; t++) begin
      done_set[t] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        done_set[t] = done_set[t] | (dn_valid_q[p] & (dn_txn_q[p] == TXN_W'(t)));
      end
    end
  end

  assign done_cand = done_pend_q | done_set;
  assign done_pick = rotate_pick(done_cand, done_above_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pend_q <= '0;
      done_above_q <= '0;
      comp_valid <= 1'b0;
      comp_txn <= '0;
    end else begin
      done_pend_q <= done_cand & ~done_pick;
      comp_valid <= done_cand != '0;
      if (done_cand != '0) begin
        done_above_q <= above_of(done_pick);
        comp_txn <= encode(done_pick);
      end
    end
  end

endmodule
