module chp_req_arb
  import chp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // offers from the partitions
  input  logic [NUM_PORTS-1:0]               req_valid,
  input  logic [NUM_PORTS-1:0][OPC_W-1:0]    req_opcode,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]    req_tag,
  input  logic [NUM_PORTS-1:0][ADDR_W-1:0]   req_addr,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0]   req_slot,
  output logic [NUM_PORTS-1:0]               req_credit,

  // serializer input register
  output logic                               arb_valid,
  output logic [OPC_W-1:0]                   arb_opcode,
  output logic [TAG_W-1:0]                   arb_tag,
  output logic [ADDR_W-1:0]                  arb_addr,
  output logic [PORT_W-1:0]                  arb_port,
  output logic [SLOT_W-1:0]                  arb_slot,
  input  logic                               arb_hold
);

  localparam int DEPTH = TOP_REQ_CREDITS;
  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CNT_W = $clog2(DEPTH + 1);
  localparam int ENTRY_W = OPC_W + TAG_W + ADDR_W + SLOT_W;

  logic [NUM_PORTS-1:0][DEPTH-1:0][ENTRY_W-1:0] entry_q;
  logic [NUM_PORTS-1:0][PTR_W-1:0]              wr_ptr_q;
  logic [NUM_PORTS-1:0][PTR_W-1:0]              rd_ptr_q;
  logic [NUM_PORTS-1:0][CNT_W-1:0]              count_q;
  logic [NUM_PORTS-1:0]                         queued;
  logic [NUM_PORTS-1:0][ENTRY_W-1:0]            head;
  logic [NUM_PORTS-1:0]                         push;
  logic [NUM_PORTS-1:0]                         pop;
  logic [NUM_PORTS-1:0]                         grant;
  logic [NUM_PORTS-1:0]                         above_q;
  logic [NUM_PORTS-1:0]                         queued_above;
  logic [ENTRY_W-1:0]                           pick;
  logic [PORT_W-1:0]                            pick_port;
  logic                                         load;

  // input queues
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    assign push[p] = req_valid[p] & (count_q[p] != CNT_W'(DEPTH));
    assign queued[p] = count_q[p] != '0;
    assign head[p] = entry_q[p][rd_ptr_q[p]];

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      logic entry_clk;
      logic write;
      logic [ENTRY_W-1:0] entry_r;

      assign write = push[p] & (wr_ptr_q[p] == PTR_W'(k));
      assign entry_q[p][k] = entry_r;

      chp_clock_gate u_gate (
        .clk      (clk),
        .enable   (~rst_n | write),
        .test_en  (test_mode),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          entry_r <= '0;
        end else begin
          entry_r <= {req_opcode[p], req_tag[p], req_addr[p], req_slot[p]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_ptr_q[p] <= '0;
        rd_ptr_q[p] <= '0;
        count_q[p] <= '0;
      end else begin
        if (push[p]) begin
          wr_ptr_q[p] <= (wr_ptr_q[p] == PTR_W'(DEPTH - 1)) ? '0 : wr_ptr_q[p] + 1'b1;
        end
        if (pop[p]) begin
          rd_ptr_q[p] <= (rd_ptr_q[p] == PTR_W'(DEPTH - 1)) ? '0 : rd_ptr_q[p] + 1'b1;
        end
        count_q[p] <= count_q[p] + CNT_W'(push[p]) - CNT_W'(pop[p]);
      end
    end
  end

  // round robin, starting above the last grant
  assign load = ~arb_valid | ~arb_hold;
  assign queued_above = queued & above_q;

  always_comb begin
    grant = '0;
    for (int p = NUM_PORTS - 1; p >= 0; p--) begin
      if (queued[p]) begin
        grant = '0;
        grant[p] = 1'b1;
      end
    end
    if (queued_above != '0) begin
      grant = '0;
      for (int p = NUM_PORTS - 1; p >= 0; p--) begin
        if (queued_above[p]) begin
          grant = '0;
          grant[p] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    pick = '0;
    pick_port = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (grant[p]) begin
        pick = pick | head[p];
        pick_port = pick_port | PORT_W'(p);
      end
    end
  end

  assign pop = load ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (pop != '0) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        above_q[p] <= PORT_W'(p) > pick_port;
      end
    end
  end

  // serializer input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arb_valid <= 1'b0;
      arb_opcode <= '0;
      arb_tag <= '0;
      arb_addr <= '0;
      arb_port <= '0;
      arb_slot <= '0;
    end else if (load) begin
      arb_valid <= queued != '0;
      if (queued != '0) begin
        {arb_opcode, arb_tag, arb_addr, arb_slot} <= pick;
        arb_port <= pick_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= '0;
    end else begin
      req_credit <= pop;
    end
  end

endmodule
