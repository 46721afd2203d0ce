module chp_port_reqq
  import chp_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_mode,

  // request from the link
  input  logic              request_valid,
  input  logic [REQ_W-1:0]  request_data,

  // store slot
  input  logic              alloc_valid,
  input  logic [SLOT_W-1:0] alloc_slot,
  output logic              reserve,

  // store write, one cycle after the reservation
  output logic              store_valid,
  output logic [SLOT_W-1:0] store_slot,
  output logic [OPC_W-1:0]  store_opcode,
  output logic [TAG_W-1:0]  store_tag,
  output logic [ADDR_W-1:0] store_addr,

  // link credit and error response
  output logic              request_release,
  output logic              error_push,
  output logic [TAG_W-1:0]  error_tag,

  // offer to the top
  output logic              req_valid,
  output logic [OPC_W-1:0]  req_opcode,
  output logic [TAG_W-1:0]  req_tag,
  output logic [ADDR_W-1:0] req_addr,
  output logic [SLOT_W-1:0] req_slot,
  input  logic              req_credit,

  output logic              sts_req_rx,
  output logic              sts_err_opcode
);

  localparam int DEPTH = RX_REQ_CAPACITY;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int ENTRY_W = OPC_W + TAG_W + ADDR_W;
  localparam int OFFER_W = $clog2(TOP_REQ_CREDITS + 1);

  // offer credit input
  logic credit_in;

  always_ff @(posedge clk) begin
    credit_in <= req_credit;
  end

  // decode
  logic [3:0]         opcode;
  logic               coherent;
  logic               incoming;
  logic [ENTRY_W-1:0] incoming_entry;

  assign opcode = request_data[RQ_OPC_LSB +: 4];
  assign coherent = (opcode[3:2] == 2'b00) & (opcode[1:0] != 2'b00);
  assign incoming = request_valid & coherent;
  assign incoming_entry = {opcode[OPC_W-1:0], request_data[RQ_TAG_LSB +: TAG_W], request_data[RQ_ADDR_LSB +: ADDR_W]};
  assign error_push = request_valid & ~coherent;
  assign error_tag = request_data[RQ_TAG_LSB +: TAG_W];

  // queue state
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [ENTRY_W-1:0]   entry [DEPTH];
  logic [OFFER_W-1:0]   offer_credits;
  logic                 queue_empty;
  logic                 head_valid;
  logic [ENTRY_W-1:0]   head_entry;
  logic                 take;
  logic                 push;
  logic                 pop;

  // an empty queue passes the request straight to the offer register
  assign queue_empty = (count == '0);
  assign head_valid = ~queue_empty | incoming;
  assign head_entry = queue_empty ? incoming_entry : entry[read_pointer];
  assign take = head_valid & (offer_credits != '0) & alloc_valid;
  assign push = incoming & ~(queue_empty & take);
  assign pop = take & ~queue_empty;
  assign reserve = take;
  assign request_release = take;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    if (pointer == POINTER_W'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      offer_credits <= OFFER_W'(TOP_REQ_CREDITS);
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      offer_credits <= offer_credits + OFFER_W'(credit_in) - OFFER_W'(take);
    end
  end

  // queue entries, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    chp_clock_gate u_gate (
      .clk      (clk),
      .enable   ((push & (write_pointer == POINTER_W'(i))) | reset),
      .test_en  (test_mode),
      .gated_clk(entry_clk)
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        stored <= '0;
      end else begin
        stored <= incoming_entry;
      end
    end

    assign entry[i] = stored;
  end

  // offer register, and a copy for the store write so that the offer flops drive only their pins
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
      req_opcode <= '0;
      req_tag <= '0;
      req_addr <= '0;
      req_slot <= '0;
      sts_req_rx <= 1'b0;
      sts_err_opcode <= 1'b0;
      store_valid <= 1'b0;
      store_slot <= '0;
      store_opcode <= '0;
      store_tag <= '0;
      store_addr <= '0;
    end else begin
      req_valid <= take;
      {req_opcode, req_tag, req_addr} <= take ? head_entry : '0;
      req_slot <= take ? alloc_slot : '0;
      sts_req_rx <= incoming;
      sts_err_opcode <= error_push;
      store_valid <= take;
      {store_opcode, store_tag, store_addr} <= take ? head_entry : '0;
      store_slot <= take ? alloc_slot : '0;
    end
  end

endmodule
