module chp_port_sb
  import chp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,

  // forwarded request or acknowledgement
  input  logic                 fwd_valid,
  input  logic                 fwd_fack,
  input  logic [TXN_W-1:0]     fwd_txn,
  input  logic [OPC_W-1:0]     fwd_opcode,
  input  logic [PORT_W-1:0]    fwd_src_port,
  input  logic [TAG_W-1:0]     fwd_tag,
  input  logic [ADDR_W-1:0]    fwd_addr,

  // merged response
  input  logic                 mrsp_valid,
  input  logic [TXN_W-1:0]     mrsp_txn,
  input  logic [2:0]           mrsp_state,
  input  logic [NUM_PORTS-1:0] mrsp_data_ports,
  input  logic                 mrsp_illegal,

  // snoop response from the link
  input  logic                 response_valid,
  input  logic [RSP_W-1:0]     response_data,

  // error response for an undefined opcode
  input  logic                 error_push,
  input  logic [TAG_W-1:0]     error_tag,
  output logic                 error_release,

  // transmit queues
  output logic                 tx_request_valid,
  output logic [REQ_W-1:0]     tx_request_data,
  input  logic                 tx_request_take,
  output logic                 tx_response_valid,
  output logic [RSP_W-1:0]     tx_response_data,
  input  logic                 tx_response_take,

  // checked snoop response
  output logic                 srsp_valid,
  output logic [TXN_W-1:0]     srsp_txn,
  output logic [2:0]           srsp_state,
  output logic                 srsp_data,

  output logic                 done_valid,
  output logic [TXN_W-1:0]     done_txn,
  output logic                 sts_err_idle,
  output logic [TXN_W-1:0]     sts_err_txn
);

  localparam int DEPTH = TABLE_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int MESSAGE_W = 1 + PORT_W + OPC_W + TAG_W + ADDR_W;
  localparam int MERGED_W = INDEX_W + 3 + NUM_PORTS + 1;
  localparam int ERRORS = RX_REQ_CAPACITY;
  localparam int ERROR_POINTER_W = $clog2(ERRORS);
  localparam int ERROR_COUNT_W = $clog2(ERRORS + 1);

  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] pointer);
    if (pointer == INDEX_W'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  function automatic logic [REQ_W-1:0] link_request(input logic [MESSAGE_W-1:0] message, input logic [INDEX_W-1:0] index);
    logic              fack;
    logic [PORT_W-1:0] port;
    logic [OPC_W-1:0]  opcode;
    logic [TAG_W-1:0]  tag;
    logic [ADDR_W-1:0] addr;
    {fack, port, opcode, tag, addr} = message;
    return {2'b00, fack, TXN_W'(index), port, {(4 - OPC_W){1'b0}}, opcode, tag, addr};
  endfunction

  // input registers
  logic                 fwd_valid_in;
  logic                 fwd_fack_in;
  logic [TXN_W-1:0]     fwd_txn_in;
  logic [OPC_W-1:0]     fwd_opcode_in;
  logic [PORT_W-1:0]    fwd_port_in;
  logic [TAG_W-1:0]     fwd_tag_in;
  logic [ADDR_W-1:0]    fwd_addr_in;
  logic                 merged_valid_in;
  logic [TXN_W-1:0]     merged_txn_in;
  logic [2:0]           merged_state_in;
  logic [NUM_PORTS-1:0] merged_ports_in;
  logic                 merged_illegal_in;

  always_ff @(posedge clk) begin
    fwd_valid_in <= fwd_valid;
    fwd_fack_in <= fwd_fack;
    fwd_txn_in <= fwd_txn;
    fwd_opcode_in <= fwd_opcode;
    fwd_port_in <= fwd_src_port;
    fwd_tag_in <= fwd_tag;
    fwd_addr_in <= fwd_addr;
    merged_valid_in <= mrsp_valid;
    merged_txn_in <= mrsp_txn;
    merged_state_in <= mrsp_state;
    merged_ports_in <= mrsp_data_ports;
    merged_illegal_in <= mrsp_illegal;
  end

  logic                 fwd_accept;
  logic [INDEX_W-1:0]   fwd_index;
  logic [MESSAGE_W-1:0] fwd_message;
  logic                 merged_accept;
  logic [MERGED_W-1:0]  merged_in;

  assign fwd_accept = fwd_valid_in & ~reset;
  assign fwd_index = fwd_txn_in[INDEX_W-1:0];
  assign fwd_message = {fwd_fack_in, fwd_port_in, fwd_opcode_in, fwd_tag_in, fwd_addr_in};
  assign merged_accept = merged_valid_in & ~reset;
  assign merged_in = {merged_txn_in[INDEX_W-1:0], merged_state_in, merged_ports_in, merged_illegal_in};

  // messages, one clock gate per entry
  logic [MESSAGE_W-1:0] message [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_message
    logic message_clk;

    chp_clock_gate u_gate (
      .clk      (clk),
      .enable   ((fwd_accept & (fwd_index == INDEX_W'(i))) | reset),
      .test_en  (test_mode),
      .gated_clk(message_clk)
    );

    logic [MESSAGE_W-1:0] message_stored;

    always_ff @(posedge message_clk) begin
      if (reset) begin
        message_stored <= '0;
      end else begin
        message_stored <= fwd_message;
      end
    end

    assign message[i] = message_stored;
  end

  // request queue, a head register in front of a ring of transaction numbers
  logic [INDEX_W-1:0] order [DEPTH];
  logic [INDEX_W-1:0] order_write;
  logic [INDEX_W-1:0] order_read;
  logic [COUNT_W-1:0] order_count;
  logic               head_valid;
  logic [INDEX_W-1:0] head_index;
  logic               order_empty;
  logic               head_from_ring;
  logic               head_from_input;
  logic               order_push;
  logic [INDEX_W-1:0] offer_index;
  logic               offer_fack;
  logic [REQ_W-1:0]   head_request;

  assign order_empty = (order_count == '0);
  assign head_from_ring = head_valid & tx_request_take & ~order_empty;
  assign head_from_input = fwd_accept & ((~head_valid & ~tx_request_take) | (head_valid & tx_request_take & order_empty));
  assign order_push = fwd_accept & head_valid & ~(tx_request_take & order_empty);

  // with the queue empty the forwarded message goes straight to the transmit register
  assign head_request = link_request(message[head_index], head_index);
  assign tx_request_valid = head_valid | fwd_accept;
  assign tx_request_data = head_valid ? head_request : link_request(fwd_message, fwd_index);
  assign offer_index = head_valid ? head_index : fwd_index;
  assign offer_fack = head_valid ? message[head_index][MESSAGE_W-1] : fwd_fack_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      head_valid <= 1'b0;
      head_index <= '0;
    end else begin
      if (order_push) begin
        order_write <= advance(order_write);
      end
      if (head_from_ring) begin
        order_read <= advance(order_read);
      end
      order_count <= order_count + COUNT_W'(order_push) - COUNT_W'(head_from_ring);
      head_valid <= head_from_ring | head_from_input | (head_valid & ~tx_request_take);
      if (head_from_ring) begin
        head_index <= order[order_read];
      end else if (head_from_input) begin
        head_index <= fwd_index;
      end
    end
  end

  logic order_clk;

  chp_clock_gate u_order_gate (
    .clk      (clk),
    .enable   (order_push | reset),
    .test_en  (test_mode),
    .gated_clk(order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reset) begin
        order[i] <= '0;
      end else if (order_write == INDEX_W'(i)) begin
        order[i] <= fwd_index;
      end
    end
  end

  // snoop response check
  logic [TXN_W-1:0]     response_txn;
  logic                 response_in_range;
  logic [INDEX_W-1:0]   response_index;
  logic [DEPTH-1:0]     waiting;
  logic                 response_good;

  assign response_txn = response_data[SR_TXN_LSB +: TXN_W];
  assign response_in_range = (response_txn < TXN_W'(DEPTH));
  assign response_index = response_txn[INDEX_W-1:0];
  assign response_good = response_valid & response_in_range & waiting[response_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      srsp_valid <= 1'b0;
      srsp_txn <= '0;
      srsp_state <= '0;
      srsp_data <= 1'b0;
      sts_err_idle <= 1'b0;
      sts_err_txn <= '0;
    end else begin
      srsp_valid <= response_good;
      srsp_txn <= response_good ? response_txn : '0;
      srsp_state <= response_good ? response_data[SR_STATE_LSB +: 3] : '0;
      srsp_data <= response_good & response_data[SR_DATA_BIT];
      sts_err_idle <= response_valid & ~response_good;
      sts_err_txn <= (response_valid & ~response_good) ? response_txn : '0;
    end
  end

  // merged response queue, same shape as the request queue
  logic [MERGED_W-1:0] merged [DEPTH];
  logic [INDEX_W-1:0]  merged_write;
  logic [INDEX_W-1:0]  merged_read;
  logic [COUNT_W-1:0]  merged_count;
  logic                merged_head_valid;
  logic [MERGED_W-1:0] merged_head;
  logic                merged_empty;
  logic                merged_take;
  logic                merged_from_ring;
  logic                merged_from_input;
  logic                merged_push;
  logic [MERGED_W-1:0] merged_offer;
  logic [INDEX_W-1:0]  merged_index;
  logic [DEPTH-1:0]    fack_sent;
  logic                merged_ready;
  logic [TAG_W-1:0]    merged_tag;
  logic [RSP_W-1:0]    merged_response;

  assign merged_empty = (merged_count == '0);
  assign merged_from_ring = merged_head_valid & merged_take & ~merged_empty;
  assign merged_from_input = merged_accept & ((~merged_head_valid & ~merged_take) | (merged_head_valid & merged_take & merged_empty));
  assign merged_push = merged_accept & merged_head_valid & ~(merged_take & merged_empty);

  // a merged response leaves only after the acknowledgement of its transaction has left
  assign merged_offer = merged_head_valid ? merged_head : merged_in;
  assign merged_index = merged_offer[MERGED_W-1 -: INDEX_W];
  assign merged_ready = (merged_head_valid | merged_accept) & fack_sent[merged_index];
  assign merged_tag = message[merged_index][ADDR_W +: TAG_W];
  assign merged_response = {4'b0000, merged_offer[0], merged_offer[1 +: NUM_PORTS], merged_offer[1 + NUM_PORTS +: 3], merged_tag};

  always_ff @(posedge clk) begin
    if (reset) begin
      merged_write <= '0;
      merged_read <= '0;
      merged_count <= '0;
      merged_head_valid <= 1'b0;
      merged_head <= '0;
    end else begin
      if (merged_push) begin
        merged_write <= advance(merged_write);
      end
      if (merged_from_ring) begin
        merged_read <= advance(merged_read);
      end
      merged_count <= merged_count + COUNT_W'(merged_push) - COUNT_W'(merged_from_ring);
      merged_head_valid <= merged_from_ring | merged_from_input | (merged_head_valid & ~merged_take);
      if (merged_from_ring) begin
        merged_head <= merged[merged_read];
      end else if (merged_from_input) begin
        merged_head <= merged_in;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_merged
    logic merged_clk;

    chp_clock_gate u_gate (
      .clk      (clk),
      .enable   ((merged_push & (merged_write == INDEX_W'(i))) | reset),
      .test_en  (test_mode),
      .gated_clk(merged_clk)
    );

    logic [MERGED_W-1:0] merged_stored;

    always_ff @(posedge merged_clk) begin
      if (reset) begin
        merged_stored <= '0;
      end else begin
        merged_stored <= merged_in;
      end
    end

    assign merged[i] = merged_stored;
  end

  // error response queue
  logic [TAG_W-1:0]           error_entry [ERRORS];
  logic [ERROR_POINTER_W-1:0] error_write;
  logic [ERROR_POINTER_W-1:0] error_read;
  logic [ERROR_COUNT_W-1:0]   error_count;
  logic                       error_ready;
  logic                       error_take;
  logic [RSP_W-1:0]           error_response;

  assign error_ready = (error_count != '0);
  assign error_response = {3'b000, 1'b1, 1'b0, {NUM_PORTS{1'b0}}, 3'b000, error_entry[error_read]};

  always_ff @(posedge clk) begin
    if (reset) begin
      error_write <= '0;
      error_read <= '0;
      error_count <= '0;
    end else begin
      if (error_push) begin
        error_write <= error_write + 1'b1;
      end
      if (error_take) begin
        error_read <= error_read + 1'b1;
      end
      error_count <= error_count + ERROR_COUNT_W'(error_push) - ERROR_COUNT_W'(error_take);
    end
  end

  for (genvar i = 0; i < ERRORS; i++) begin : g_error
    logic error_clk;

    chp_clock_gate u_gate (
      .clk      (clk),
      .enable   ((error_push & (error_write == ERROR_POINTER_W'(i))) | reset),
      .test_en  (test_mode),
      .gated_clk(error_clk)
    );

    logic [TAG_W-1:0] error_stored;

    always_ff @(posedge error_clk) begin
      if (reset) begin
        error_stored <= '0;
      end else begin
        error_stored <= error_tag;
      end
    end

    assign error_entry[i] = error_stored;
  end

  // merged and error responses take turns
  logic prefer_error;
  logic choose_error;

  assign choose_error = error_ready & (~merged_ready | prefer_error);
  assign tx_response_valid = merged_ready | error_ready;
  assign tx_response_data = choose_error ? error_response : merged_response;
  assign merged_take = tx_response_take & ~choose_error;
  assign error_take = tx_response_take & choose_error;
  assign error_release = error_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_error <= 1'b0;
      done_valid <= 1'b0;
      done_txn <= '0;
    end else begin
      if (tx_response_take) begin
        prefer_error <= ~choose_error;
      end
      done_valid <= merged_take;
      done_txn <= merged_take ? TXN_W'(merged_index) : '0;
    end
  end

  // a FWD is on the pins for the cycle after its take, and the socket samples it at that cycle's end. Its
  // response can be sampled from the next edge on and is checked a cycle later, so the entry waits from
  // two cycles after the take.
  logic               fwd_sent;
  logic [INDEX_W-1:0] fwd_sent_index;
  logic               fwd_sampled;
  logic [INDEX_W-1:0] fwd_sampled_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_sent <= 1'b0;
      fwd_sent_index <= '0;
      fwd_sampled <= 1'b0;
      fwd_sampled_index <= '0;
    end else begin
      fwd_sent <= tx_request_take & ~offer_fack;
      fwd_sent_index <= offer_index;
      fwd_sampled <= fwd_sent;
      fwd_sampled_index <= fwd_sent_index;
    end
  end

  // entry state
  logic [DEPTH-1:0] fwd_hit;
  logic [DEPTH-1:0] take_hit;
  logic [DEPTH-1:0] sampled_hit;
  logic [DEPTH-1:0] response_hit;
  logic [DEPTH-1:0] done_hit;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      fwd_hit[i] = fwd_accept & (fwd_index == INDEX_W'(i));
      take_hit[i] = tx_request_take & (offer_index == INDEX_W'(i));
      sampled_hit[i] = fwd_sampled & (fwd_sampled_index == INDEX_W'(i));
      response_hit[i] = response_good & (response_index == INDEX_W'(i));
      done_hit[i] = merged_take & (merged_index == INDEX_W'(i));
    end
  end

  // a bypassed FACK sets fack_sent of the entry written in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
      fack_sent <= '0;
    end else begin
      waiting <= (waiting & ~response_hit & ~fwd_hit) | sampled_hit;
      fack_sent <= (fack_sent & ~done_hit & ~fwd_hit) | (take_hit & {DEPTH{offer_fack}});
    end
  end

endmodule
