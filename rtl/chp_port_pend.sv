module chp_port_pend
  import chp_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_mode,

  // slot reservation
  output logic [SLOT_W-1:0] alloc_slot,
  output logic [SLOT_W:0]   free_count,
  input  logic              reserve,

  // store write and offer reads
  input  logic              read_request,
  input  logic [SLOT_W-1:0] read_slot,
  output logic              read_grant,
  output logic [OPC_W+TAG_W+ADDR_W-1:0] read_data,
  input  logic              store_valid,
  input  logic [SLOT_W-1:0] store_slot,
  input  logic [OPC_W-1:0]  store_opcode,
  input  logic [TAG_W-1:0]  store_tag,
  input  logic [ADDR_W-1:0] store_addr,

  // commands from the top
  input  logic              cmd_req_valid,
  input  logic              cmd_req_pend,
  input  logic [SLOT_W-1:0] cmd_req_slot,
  input  logic              cmd_link_valid,
  input  logic [SLOT_W-1:0] cmd_link_slot,
  input  logic [PORT_W-1:0] cmd_link_port,
  input  logic [SLOT_W-1:0] cmd_link_next,
  input  logic              cmd_wake_valid,
  input  logic [SLOT_W-1:0] cmd_wake_slot,
  input  logic [TXN_W-1:0]  cmd_wake_txn,

  // woken request
  output logic              wake_valid,
  output logic [TXN_W-1:0]  wake_txn,
  output logic [OPC_W-1:0]  wake_opcode,
  output logic [TAG_W-1:0]  wake_tag,
  output logic [ADDR_W-1:0] wake_addr,
  output logic              wake_next_valid,
  output logic [PORT_W-1:0] wake_next_port,
  output logic [SLOT_W-1:0] wake_next_slot
);

  localparam int SLOTS = STORE_SLOTS;
  localparam int NEXT_W = 1 + PORT_W + SLOT_W;

  // command input registers
  logic              req_valid_in;
  logic              req_pend_in;
  logic [SLOT_W-1:0] req_slot_in;
  logic              link_valid_in;
  logic [SLOT_W-1:0] link_slot_in;
  logic [PORT_W-1:0] link_port_in;
  logic [SLOT_W-1:0] link_next_in;
  logic              wake_valid_in;
  logic [SLOT_W-1:0] wake_slot_in;
  logic [TXN_W-1:0]  wake_txn_in;

  always_ff @(posedge clk) begin
    req_valid_in <= cmd_req_valid;
    req_pend_in <= cmd_req_pend;
    req_slot_in <= cmd_req_slot;
    link_valid_in <= cmd_link_valid;
    link_slot_in <= cmd_link_slot;
    link_port_in <= cmd_link_port;
    link_next_in <= cmd_link_next;
    wake_valid_in <= cmd_wake_valid;
    wake_slot_in <= cmd_wake_slot;
    wake_txn_in <= cmd_wake_txn;
  end

  logic req_accept;
  logic link_accept;
  logic wake_accept;

  assign req_accept = req_valid_in & ~reset;
  assign link_accept = link_valid_in & ~reset;
  assign wake_accept = wake_valid_in & ~reset;

  // lowest set bit, searched in groups of eight to keep the depth down
  function automatic logic [SLOT_W-1:0] first_set(input logic [SLOTS-1:0] vector);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |vector[8*g +: 8];
      group_low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (vector[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    return {group, group_low[group]};
  endfunction

  // free slots
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] released;
  logic [SLOTS-1:0] free_before_reserve;
  logic [SLOTS-1:0] alloc_onehot;
  logic [SLOT_W-1:0] first_free;
  logic [SLOT_W-1:0] second_free;
  logic              req_release;
  logic [1:0]        released_count;

  always_comb begin
    released = '0;
    if (req_release) begin
      released[req_slot_in] = 1'b1;
    end
    if (wake_accept) begin
      released[wake_slot_in] = 1'b1;
    end
    alloc_onehot = '0;
    alloc_onehot[alloc_slot] = 1'b1;
  end

  assign req_release = req_accept & ~req_pend_in;
  assign released_count = 2'(req_release) + 2'(wake_accept);

  // both candidates are searched before the reservation is known
  assign free_before_reserve = free | released;
  assign first_free = first_set(free_before_reserve);
  assign second_free = first_set(free_before_reserve & ~alloc_onehot);

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= '1;
      free_count <= (SLOT_W + 1)'(SLOTS);
      alloc_slot <= '0;
    end else begin
      free <= free_before_reserve & ~(reserve ? alloc_onehot : '0);
      free_count <= free_count + (SLOT_W + 1)'(released_count) - (SLOT_W + 1)'(reserve);
      alloc_slot <= reserve ? second_free : first_free;
    end
  end

  // next pointers, one clock gate each
  logic [NEXT_W-1:0] next_pointer [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : g_next
    logic pend_hit;
    logic link_hit;
    logic next_clk;

    assign pend_hit = req_accept & req_pend_in & (req_slot_in == SLOT_W'(i));
    assign link_hit = link_accept & (link_slot_in == SLOT_W'(i));

    chp_clock_gate u_gate (
      .clk      (clk),
      .enable   (pend_hit | link_hit | reset),
      .test_en  (test_mode),
      .gated_clk(next_clk)
    );

    // a link in the same cycle as the pend of that slot wins
    logic [NEXT_W-1:0] stored;

    always_ff @(posedge next_clk) begin
      if (reset) begin
        stored <= '0;
      end else begin
        stored <= {link_hit, link_port_in, link_next_in};
      end
    end

    assign next_pointer[i] = stored;
  end

  // wake read, with the link of the same cycle applied first
  logic [NEXT_W-1:0] wake_next_read;
  logic              wake_link_bypass;
  logic              wake_pend_bypass;

  assign wake_link_bypass = link_accept & (link_slot_in == wake_slot_in);
  assign wake_pend_bypass = req_accept & req_pend_in & (req_slot_in == wake_slot_in);

  always_comb begin
    wake_next_read = next_pointer[wake_slot_in];
    if (wake_pend_bypass) begin
      wake_next_read = '0;
    end
    if (wake_link_bypass) begin
      wake_next_read = {1'b1, link_port_in, link_next_in};
    end
  end

  // store, read for a wake ahead of an offer
  logic [63:0] store_read_data;

  assign read_grant = read_request & ~wake_accept;
  assign read_data = store_read_data[OPC_W + TAG_W + ADDR_W - 1:0];

  chp_sram_64x64 u_store (
    .clk       (clk),
    .test_en   (test_mode),
    .write_en  (store_valid),
    .write_addr(store_slot),
    .write_data({{(64 - OPC_W - TAG_W - ADDR_W){1'b0}}, store_opcode, store_tag, store_addr}),
    .read_en   (wake_accept | read_request),
    .read_addr (wake_accept ? wake_slot_in : read_slot),
    .read_data (store_read_data)
  );

  // wake pipeline
  logic              wake_read_valid;
  logic [TXN_W-1:0]  wake_read_txn;
  logic [NEXT_W-1:0] wake_read_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      wake_read_valid <= 1'b0;
      wake_read_txn <= '0;
      wake_read_next <= '0;
      wake_valid <= 1'b0;
      wake_txn <= '0;
      wake_opcode <= '0;
      wake_tag <= '0;
      wake_addr <= '0;
      wake_next_valid <= 1'b0;
      wake_next_port <= '0;
      wake_next_slot <= '0;
    end else begin
      wake_read_valid <= wake_accept;
      wake_read_txn <= wake_accept ? wake_txn_in : '0;
      wake_read_next <= (wake_accept & wake_next_read[NEXT_W-1]) ? wake_next_read : '0;
      wake_valid <= wake_read_valid;
      wake_txn <= wake_read_txn;
      {wake_opcode, wake_tag, wake_addr} <= wake_read_valid ? store_read_data[OPC_W + TAG_W + ADDR_W - 1:0] : '0;
      {wake_next_valid, wake_next_port, wake_next_slot} <= wake_read_next;
    end
  end

endmodule
