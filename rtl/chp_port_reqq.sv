module chp_port_reqq
  import chp_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_mode,

  // request from the link
  input  logic              request_valid,
  input  logic [REQ_W-1:0]  request_data,

  // store slot, reserved on arrival
  input  logic [SLOT_W-1:0] alloc_slot,
  input  logic [SLOT_W:0]   free_count,
  output logic              reserve,

  // store write on arrival, and reads for the offer
  output logic              store_valid,
  output logic [SLOT_W-1:0] store_slot,
  output logic [OPC_W-1:0]  store_opcode,
  output logic [TAG_W-1:0]  store_tag,
  output logic [ADDR_W-1:0] store_addr,
  output logic              read_request,
  output logic [SLOT_W-1:0] read_slot,
  input  logic              read_grant,
  input  logic [OPC_W+TAG_W+ADDR_W-1:0] read_data,

  // link credit and error response
  output logic              request_release,
  input  logic              error_release,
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

  // every coherent request is written to its slot on arrival
  assign reserve = incoming;
  assign store_valid = incoming;
  assign store_slot = alloc_slot;
  assign {store_opcode, store_tag, store_addr} = incoming_entry;

  // queue of slots waiting for an offer credit
  logic [SLOT_W-1:0]    queue [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [OFFER_W-1:0]   offer_credits;
  logic                 queue_empty;
  logic                 offer_ready;
  logic                 read_pending;
  logic [SLOT_W-1:0]    read_pending_slot;
  logic                 bypass;
  logic                 launch;
  logic                 push;

  // an empty queue with no store read in flight passes the request straight to the offer register,
  // and a queued request is read back from the store one cycle before its offer
  assign queue_empty = (count == '0);
  assign offer_ready = (offer_credits != '0);
  assign bypass = incoming & queue_empty & ~read_pending & offer_ready;
  assign read_request = ~queue_empty & offer_ready;
  assign read_slot = queue[read_pointer];
  assign launch = read_request & read_grant;
  assign push = incoming & ~bypass;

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
      read_pending <= 1'b0;
      read_pending_slot <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (launch) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(launch);
      offer_credits <= offer_credits + OFFER_W'(credit_in) - OFFER_W'(bypass | launch);
      read_pending <= launch;
      read_pending_slot <= launch ? read_slot : '0;
    end
  end

  logic queue_clk;

  chp_clock_gate u_queue_gate (
    .clk      (clk),
    .enable   (push | reset),
    .test_en  (test_mode),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reset) begin
        queue[i] <= '0;
      end else if (write_pointer == POINTER_W'(i)) begin
        queue[i] <= alloc_slot;
      end
    end
  end

  // a request leaving the queue, or its error response leaving the port, frees a request credit.
  // The credit goes back to the socket only while the store has a free slot for every credit the
  // socket would then hold, so that every arrival finds a slot.
  localparam int HELD_W = $clog2(RX_REQ_CAPACITY + 1);

  logic [HELD_W-1:0] held;
  logic [HELD_W-1:0] withheld;
  logic              release_now;

  assign release_now = (withheld != '0) & (free_count > (SLOT_W + 1)'(held));
  assign request_release = release_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= HELD_W'(RX_REQ_CAPACITY);
      withheld <= '0;
    end else begin
      held <= held - HELD_W'(request_valid) + HELD_W'(release_now);
      withheld <= withheld + HELD_W'(bypass | launch) + HELD_W'(error_release) - HELD_W'(release_now);
    end
  end

  // offer register
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
      req_opcode <= '0;
      req_tag <= '0;
      req_addr <= '0;
      req_slot <= '0;
      sts_req_rx <= 1'b0;
      sts_err_opcode <= 1'b0;
    end else begin
      req_valid <= bypass | read_pending;
      if (bypass) begin
        {req_opcode, req_tag, req_addr} <= incoming_entry;
        req_slot <= alloc_slot;
      end else if (read_pending) begin
        {req_opcode, req_tag, req_addr} <= read_data;
        req_slot <= read_pending_slot;
      end else begin
        {req_opcode, req_tag, req_addr} <= '0;
        req_slot <= '0;
      end
      sts_req_rx <= incoming;
      sts_err_opcode <= error_push;
    end
  end

endmodule
