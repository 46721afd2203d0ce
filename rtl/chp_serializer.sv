module chp_serializer
  import chp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // request from the arbiter
  input  logic                               arb_valid,
  input  logic [OPC_W-1:0]                   arb_opcode,
  input  logic [TAG_W-1:0]                   arb_tag,
  input  logic [ADDR_W-1:0]                  arb_addr,
  input  logic [PORT_W-1:0]                  arb_port,
  input  logic [SLOT_W-1:0]                  arb_slot,
  output logic                               arb_hold,

  // completion from the merge unit
  input  logic                               comp_valid,
  input  logic [TXN_W-1:0]                   comp_txn,

  // commands to the partitions
  output logic [NUM_PORTS-1:0]               cmd_req_valid,
  output logic                               cmd_req_pend,
  output logic [SLOT_W-1:0]                  cmd_req_slot,
  output logic [NUM_PORTS-1:0]               cmd_link_valid,
  output logic [SLOT_W-1:0]                  cmd_link_slot,
  output logic [PORT_W-1:0]                  cmd_link_port,
  output logic [SLOT_W-1:0]                  cmd_link_next,
  output logic [NUM_PORTS-1:0]               cmd_wake_valid,
  output logic [SLOT_W-1:0]                  cmd_wake_slot,
  output logic [TXN_W-1:0]                   cmd_wake_txn,

  // woken requests from the partitions
  input  logic [NUM_PORTS-1:0]               wake_valid,
  input  logic [NUM_PORTS-1:0][TXN_W-1:0]    wake_txn,
  input  logic [NUM_PORTS-1:0][OPC_W-1:0]    wake_opcode,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]    wake_tag,
  input  logic [NUM_PORTS-1:0][ADDR_W-1:0]   wake_addr,
  input  logic [NUM_PORTS-1:0]               wake_next_valid,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]   wake_next_port,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0]   wake_next_slot,

  // broadcast register
  output logic                               bc_valid,
  output logic [TXN_W-1:0]                   bc_txn,
  output logic [OPC_W-1:0]                   bc_opcode,
  output logic [PORT_W-1:0]                  bc_port,
  output logic [TAG_W-1:0]                   bc_tag,
  output logic [ADDR_W-1:0]                  bc_addr,

  // events
  output logic                               ev_admitted,
  output logic                               ev_pended,
  output logic [6:0]                         ev_occupancy
);

  localparam int LINK_W = PORT_W + SLOT_W;

  // table
  logic [TABLE_DEPTH-1:0]              valid_q;
  logic [TABLE_DEPTH-1:0][ADDR_W-1:0]  addr_q;
  logic [TABLE_DEPTH-1:0]              nonempty_q;
  logic [TABLE_DEPTH-1:0]              pending_q;
  logic [TABLE_DEPTH-1:0][LINK_W-1:0]  head_q;
  logic [TABLE_DEPTH-1:0][LINK_W-1:0]  tail_q;

  // free entry, chosen one cycle ahead
  logic [TABLE_DEPTH-1:0]              free_q;
  logic [TXN_W-1:0]                    free_txn_q;
  logic                                free_valid_q;

  // wake register
  logic                                wk_valid_q;
  logic [TXN_W-1:0]                    wk_txn_q;
  logic [OPC_W-1:0]                    wk_opcode_q;
  logic [TAG_W-1:0]                    wk_tag_q;
  logic [ADDR_W-1:0]                   wk_addr_q;
  logic                                wk_next_valid_q;
  logic [LINK_W-1:0]                   wk_next_q;
  logic [PORT_W-1:0]                   wk_port_q;

  // event pulses for the occupancy count
  logic                                occ_inc_q;
  logic                                occ_dec_q;
  logic [6:0]                          occ_q;

  logic                                proc;
  logic [LINK_W-1:0]                   requester;
  logic [TABLE_DEPTH-1:0]              match;
  logic                                hit;
  logic [TABLE_DEPTH-1:0]              comp_hot;
  logic [TABLE_DEPTH-1:0]              wake_hot;
  logic [TABLE_DEPTH-1:0]              single;
  logic [TABLE_DEPTH-1:0]              takeover_ok;
  logic [TABLE_DEPTH-1:0]              link_ok;
  logic                                takeover;
  logic                                alloc;
  logic                                new_owner;
  logic                                link;
  logic [LINK_W-1:0]                   old_tail;
  logic                                comp_nonempty;
  logic                                comp_freed;
  logic [LINK_W-1:0]                   comp_head;
  logic [TABLE_DEPTH-1:0]              free_vec;
  logic [TABLE_DEPTH-1:0]              free_first;
  logic [TABLE_DEPTH-1:0]              free_second;
  logic [TXN_W-1:0]                    free_first_txn;
  logic [TXN_W-1:0]                    free_second_txn;

  // the ports are ORed into one wake register. This relies on every port
  // returning a wake a fixed number of cycles after its command, since at
  // most one wake command leaves per cycle
  logic                                wk_any;
  logic [TXN_W-1:0]                    wk_txn_or;
  logic [OPC_W-1:0]                    wk_opcode_or;
  logic [TAG_W-1:0]                    wk_tag_or;
  logic [ADDR_W-1:0]                   wk_addr_or;
  logic                                wk_next_valid_or;
  logic [LINK_W-1:0]                   wk_next_or;
  logic [PORT_W-1:0]                   wk_port_or;

  always_comb begin
    wk_txn_or = '0;
    wk_opcode_or = '0;
    wk_tag_or = '0;
    wk_addr_or = '0;
    wk_next_valid_or = 1'b0;
    wk_next_or = '0;
    wk_port_or = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (wake_valid[p]) begin
        wk_txn_or = wk_txn_or | wake_txn[p];
        wk_opcode_or = wk_opcode_or | wake_opcode[p];
        wk_tag_or = wk_tag_or | wake_tag[p];
        wk_addr_or = wk_addr_or | wake_addr[p];
        wk_next_valid_or = wk_next_valid_or | wake_next_valid[p];
        wk_next_or = wk_next_or | {wake_next_port[p], wake_next_slot[p]};
        wk_port_or = wk_port_or | PORT_W'(p);
      end
    end
  end

  assign wk_any = |wake_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wk_valid_q <= 1'b0;
      wk_txn_q <= '0;
      wk_opcode_q <= '0;
      wk_tag_q <= '0;
      wk_addr_q <= '0;
      wk_next_valid_q <= 1'b0;
      wk_next_q <= '0;
      wk_port_q <= '0;
    end else begin
      wk_valid_q <= wk_any;
      wk_txn_q <= wk_txn_or;
      wk_opcode_q <= wk_opcode_or;
      wk_tag_q <= wk_tag_or;
      wk_addr_q <= wk_addr_or;
      wk_next_valid_q <= wk_next_valid_or;
      wk_next_q <= wk_next_or;
      wk_port_q <= wk_port_or;
    end
  end

  // a wake return owns the broadcast slot, so the request waits
  assign arb_hold = wk_valid_q | ~free_valid_q;
  assign proc = arb_valid & ~arb_hold;
  assign requester = {arb_port, arb_slot};

  // search
  always_comb begin
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      match[e] = valid_q[e] & (addr_q[e] == arb_addr);
    end
  end

  assign hit = |match;

  // per-entry state seen by this cycle's request
  always_comb begin
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      comp_hot[e] = comp_valid & (comp_txn == TXN_W'(e)) & valid_q[e];
      wake_hot[e] = wk_valid_q & (wk_txn_q == TXN_W'(e)) & pending_q[e];
      single[e] = head_q[e] == tail_q[e];
      takeover_ok[e] = comp_hot[e] & ~nonempty_q[e];
      link_ok[e] = nonempty_q[e] & ~(comp_hot[e] & single[e]);
    end
  end

  assign takeover = |(match & takeover_ok);
  assign link = |(match & link_ok);
  assign alloc = proc & ~hit;
  assign new_owner = proc & (~hit | takeover);

  always_comb begin
    old_tail = '0;
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      if (match[e] & link_ok[e]) begin
        old_tail = old_tail | tail_q[e];
      end
    end
  end

  // completing entry
  always_comb begin
    comp_head = '0;
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      if (comp_hot[e]) begin
        comp_head = comp_head | head_q[e];
      end
    end
  end

  assign comp_nonempty = |(comp_hot & nonempty_q);
  assign comp_freed = |(comp_hot & ~nonempty_q) & ~(proc & takeover);

  // entry update
  for (genvar e = 0; e < TABLE_DEPTH; e++) begin : g_entry
    logic addr_clk;
    logic list_clk;
    logic addr_en;
    logic list_en;
    logic take;
    logic append;
    logic empty_seen;
    logic valid_d;
    logic nonempty_d;
    logic pending_d;
    logic [LINK_W-1:0] head_d;
    logic [LINK_W-1:0] tail_d;
    logic [ADDR_W-1:0] addr_r;
    logic valid_r;
    logic nonempty_r;
    logic pending_r;
    logic [LINK_W-1:0] head_r;
    logic [LINK_W-1:0] tail_r;

    assign addr_q[e] = addr_r;
    assign valid_q[e] = valid_r;
    assign nonempty_q[e] = nonempty_r;
    assign pending_q[e] = pending_r;
    assign head_q[e] = head_r;
    assign tail_q[e] = tail_r;

    // the free entry takes the address of every searched request, since
    // only its valid bit depends on the search
    assign take = proc & free_q[e];
    assign append = proc & match[e] & ~takeover_ok[e];
    assign empty_seen = ~nonempty_q[e] | (comp_hot[e] & single[e]);
    assign addr_en = ~rst_n | take;
    assign list_en = ~rst_n | take | (proc & match[e]) | comp_hot[e] | wake_hot[e];

    chp_clock_gate u_addr_gate (
      .clk      (clk),
      .enable   (addr_en),
      .test_en  (test_mode),
      .gated_clk(addr_clk)
    );

    chp_clock_gate u_list_gate (
      .clk      (clk),
      .enable   (list_en),
      .test_en  (test_mode),
      .gated_clk(list_clk)
    );

    always_ff @(posedge addr_clk) begin
      if (!rst_n) begin
        addr_r <= '0;
      end else if (take) begin
        addr_r <= arb_addr;
      end
    end

    always_comb begin
      valid_d = valid_q[e];
      nonempty_d = nonempty_q[e];
      pending_d = pending_q[e];
      head_d = head_q[e];
      tail_d = tail_q[e];

      if (take) begin
        valid_d = ~hit;
        nonempty_d = 1'b0;
        pending_d = 1'b0;
      end

      // completion: free, hand to a taker, or wake the head
      if (comp_hot[e]) begin
        if (!nonempty_q[e]) begin
          valid_d = proc & match[e];
        end else if (single[e]) begin
          nonempty_d = 1'b0;
        end else begin
          pending_d = 1'b1;
        end
      end

      if (append) begin
        nonempty_d = 1'b1;
        tail_d = requester;
        if (empty_seen) begin
          head_d = requester;
          pending_d = 1'b0;
        end
      end

      // returned next pointer of a pending head
      if (wake_hot[e]) begin
        pending_d = 1'b0;
        nonempty_d = wk_next_valid_q;
        head_d = wk_next_q;
      end
    end

    always_ff @(posedge list_clk) begin
      if (!rst_n) begin
        valid_r <= 1'b0;
        nonempty_r <= 1'b0;
        pending_r <= 1'b0;
        head_r <= '0;
        tail_r <= '0;
      end else begin
        valid_r <= valid_d;
        nonempty_r <= nonempty_d;
        pending_r <= pending_d;
        head_r <= head_d;
        tail_r <= tail_d;
      end
    end
  end

  // free entry for the next cycle
  function automatic logic [TABLE_DEPTH-1:0] lowest(input logic [TABLE_DEPTH-1:0] vec);
    logic [TABLE_DEPTH-1:0] below;
    below = vec;
    for (int s = 1; s < TABLE_DEPTH; s = s * 2) begin
      below = below | (below << s);
    end
    lowest = vec & ~(below << 1);
  endfunction

  function automatic logic [TXN_W-1:0] encode(input logic [TABLE_DEPTH-1:0] hot);
    encode = '0;
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      if (hot[e]) begin
        encode = encode | TXN_W'(e);
      end
    end
  endfunction

  assign free_vec = ~valid_q;
  assign free_first = lowest(free_vec);
  assign free_second = lowest(free_vec & ~free_q);
  assign free_first_txn = encode(free_first);
  assign free_second_txn = encode(free_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '0;
      free_txn_q <= '0;
      free_valid_q <= 1'b0;
    end else if (alloc) begin
      free_q <= free_second;
      free_txn_q <= free_second_txn;
      free_valid_q <= |free_second;
    end else begin
      free_q <= free_first;
      free_txn_q <= free_first_txn;
      free_valid_q <= |free_first;
    end
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_txn <= '0;
      bc_opcode <= '0;
      bc_port <= '0;
      bc_tag <= '0;
      bc_addr <= '0;
    end else if (wk_valid_q) begin
      bc_valid <= 1'b1;
      bc_txn <= wk_txn_q;
      bc_opcode <= wk_opcode_q;
      bc_port <= wk_port_q;
      bc_tag <= wk_tag_q;
      bc_addr <= wk_addr_q;
    end else if (proc) begin
      bc_valid <= new_owner;
      bc_txn <= takeover ? comp_txn : free_txn_q;
      bc_opcode <= arb_opcode;
      bc_port <= arb_port;
      bc_tag <= arb_tag;
      bc_addr <= arb_addr;
    end else begin
      bc_valid <= 1'b0;
    end
  end

  // commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_req_valid <= '0;
      cmd_req_pend <= 1'b0;
      cmd_req_slot <= '0;
      cmd_link_valid <= '0;
      cmd_link_slot <= '0;
      cmd_link_port <= '0;
      cmd_link_next <= '0;
      cmd_wake_valid <= '0;
      cmd_wake_slot <= '0;
      cmd_wake_txn <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        cmd_req_valid[p] <= proc & (arb_port == PORT_W'(p));
        cmd_link_valid[p] <= proc & link & (old_tail[LINK_W-1:SLOT_W] == PORT_W'(p));
        cmd_wake_valid[p] <= comp_nonempty & (comp_head[LINK_W-1:SLOT_W] == PORT_W'(p));
      end
      if (proc) begin
        cmd_req_pend <= hit & ~takeover;
        cmd_req_slot <= arb_slot;
        cmd_link_slot <= old_tail[SLOT_W-1:0];
        cmd_link_port <= arb_port;
        cmd_link_next <= arb_slot;
      end
      if (comp_nonempty) begin
        cmd_wake_slot <= comp_head[SLOT_W-1:0];
        cmd_wake_txn <= comp_txn;
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_admitted <= 1'b0;
      ev_pended <= 1'b0;
      occ_inc_q <= 1'b0;
      occ_dec_q <= 1'b0;
      occ_q <= '0;
    end else begin
      ev_admitted <= new_owner;
      ev_pended <= proc & hit & ~takeover;
      occ_inc_q <= alloc;
      occ_dec_q <= comp_freed;
      occ_q <= occ_q + {6'd0, occ_inc_q} - {6'd0, occ_dec_q};
    end
  end

  assign ev_occupancy = occ_q;

endmodule
