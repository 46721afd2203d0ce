module chp_xbar_sched
  import chp_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // source requests, indexed [source][destination]
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]      xin_req,

  // grants to the sources
  output logic [NUM_PORTS-1:0]                     xin_grant_valid,
  output logic [NUM_PORTS-1:0][PORT_W-1:0]         xin_grant_dest,

  // egress line credits from the destinations
  input  logic [NUM_PORTS-1:0]                     xout_credit,

  // line start for each destination, to the datapath
  output logic [NUM_PORTS-1:0]                     sel_valid,
  output logic [NUM_PORTS-1:0][PORT_W-1:0]         sel_source,

  // lines granted in the cycle
  output logic [3:0]                               line_count
);

  localparam int LINE_BEATS = 8;
  localparam int CREDIT_W = 6;

  // A source updates its request bits at most this many edges after its
  // input flop captures a grant.
  localparam int REQ_UPDATE_EDGES = 3;

  // The granted bit of a source is stale before this phase of the next frame.
  localparam int STALE_PHASES = REQ_UPDATE_EDGES + 2;

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] request;
  logic [NUM_PORTS-1:0]                credit_pulse;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0]  credit_count;
  logic [PORT_W-1:0]                   phase;
  logic                                frame_end;
  logic [NUM_PORTS-1:0]                last_valid;
  logic [NUM_PORTS-1:0][PORT_W-1:0]    last_dest;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] eligible;
  logic [NUM_PORTS-1:0]                source_matched;
  logic [NUM_PORTS-1:0][PORT_W-1:0]    source_match;
  logic [NUM_PORTS-1:0]                dest_matched;
  logic [NUM_PORTS-1:0][PORT_W-1:0]    dest_match;
  logic [NUM_PORTS-1:0][PORT_W-1:0]    offer_pointer;
  logic [NUM_PORTS-1:0][PORT_W-1:0]    accept_pointer;
  logic [NUM_PORTS-1:0]                offer_valid;
  logic [NUM_PORTS-1:0][PORT_W-1:0]    offer_source;
  logic                                swap_found;
  logic [PORT_W-1:0]                   swap_dest;
  logic [NUM_PORTS-1:0]                swap_movable;
  logic [NUM_PORTS-1:0]                swap_sources;
  logic                                swap_ready;
  logic [PORT_W-1:0]                   swap_dest_ready;
  logic [PORT_W-1:0]                   swap_source;
  logic [PORT_W-1:0]                   swap_taken;
  logic [PORT_W-1:0]                   swap_partner;

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] candidate;
  logic [NUM_PORTS-1:0]                offer_valid_next;
  logic [NUM_PORTS-1:0][PORT_W-1:0]    offer_source_next;
  logic [NUM_PORTS-1:0]                swap_dests_next;
  logic [PORT_W-1:0]                   swap_dest_next;
  logic [NUM_PORTS-1:0]                swap_movable_next;
  logic [NUM_PORTS-1:0]                swap_sources_next;
  logic [PORT_W-1:0]                   swap_source_next;
  logic [PORT_W-1:0]                   swap_taken_next;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] offered;
  logic [NUM_PORTS-1:0]                accept_valid;
  logic [NUM_PORTS-1:0][PORT_W-1:0]    accept_dest;
  logic [NUM_PORTS-1:0]                dest_accepted;
  logic                                round;
  logic                                swap;
  logic [NUM_PORTS-1:0]                source_next;
  logic [NUM_PORTS-1:0][PORT_W-1:0]    source_next_dest;
  logic [NUM_PORTS-1:0]                dest_next;
  logic [NUM_PORTS-1:0][PORT_W-1:0]    dest_next_source;
  logic [3:0]                          grant_count;
  logic [PORT_W-1:0]                   rotation;
  logic                                fixed_step;
  logic [NUM_PORTS-1:0]                fixed_ok;

  // first set bit at or after start, wrapping around
  function automatic logic [PORT_W-1:0] pick_round_robin(
    input logic [NUM_PORTS-1:0] pending,
    input logic [PORT_W-1:0]    start
  );
    logic [PORT_W-1:0] result;
    logic [PORT_W-1:0] index;
    result = start;
    for (int offset = NUM_PORTS - 1; offset >= 0; offset--) begin
      index = start + PORT_W'(offset);
      if (pending[index]) begin
        result = index;
      end
    end
    return result;
  endfunction

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      credit_pulse <= '0;
    end else begin
      request <= xin_req;
      credit_pulse <= xout_credit;
    end
  end

  // Grants are issued together at the end of every frame of LINE_BEATS
  // cycles, so every source and destination is busy for whole frames and no
  // time is lost between lines. The matching for the next frame is built
  // during the frame, one step a cycle, each step in a pipeline of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  assign frame_end = phase == PORT_W'(LINE_BEATS - 1);

  // The first step of every frame pairs each source with the destination at
  // a fixed offset that turns by one every frame, over all eight offsets so
  // that a source's lines to itself get their turn too. When every pair has
  // lines waiting, this alone fills every frame, which rounds and swaps only
  // come near. Rounds and swaps then fill what it left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= '0;
    end else if (frame_end) begin
      rotation <= rotation + 1'b1;
    end
  end

  assign fixed_step = phase == PORT_W'(1);

  always_comb begin
    for (int source = 0; source < NUM_PORTS; source++) begin
      fixed_ok[source] = eligible[source][PORT_W'(source) + rotation];
    end
  end

  // Eligible pairs, indexed [source][destination], registered. Nothing is
  // eligible in the first cycle of a frame, while the grants just issued
  // reach the credits and the stale marks. The bit that a source was granted
  // in the last frame is ignored until the source has updated it.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_end) begin
      eligible <= '0;
    end else begin
      for (int source = 0; source < NUM_PORTS; source++) begin
        for (int dest = 0; dest < NUM_PORTS; dest++) begin
          eligible[source][dest] <= request[source][dest]
                                    && credit_count[dest] != '0
                                    && !(last_valid[source] && last_dest[source] == PORT_W'(dest)
                                         && phase < PORT_W'(STALE_PHASES));
        end
      end
    end
  end

  // Offers, first half of a round: every open destination offers itself to
  // one free source in round-robin order.
  always_comb begin
    for (int dest = 0; dest < NUM_PORTS; dest++) begin
      for (int source = 0; source < NUM_PORTS; source++) begin
        candidate[dest][source] = eligible[source][dest] && !source_matched[source] && !dest_matched[dest];
      end
      offer_valid_next[dest] = |candidate[dest];
      offer_source_next[dest] = pick_round_robin(candidate[dest], offer_pointer[dest]);
    end
  end

  // When rounds have left a free source and a free destination with no pair
  // between them, a matched source that can take the free destination hands
  // its own destination to the free source. Rounds alone left about one pair
  // in twenty unmatched that a full matching would have used. The search
  // takes two cycles, and the swap is dropped if a round or another swap has
  // changed its part of the matching meanwhile.
  always_comb begin
    for (int dest = 0; dest < NUM_PORTS; dest++) begin
      logic wanted;
      wanted = 1'b0;
      for (int source = 0; source < NUM_PORTS; source++) begin
        wanted = wanted || (eligible[source][dest] && source_matched[source]);
      end
      swap_dests_next[dest] = !dest_matched[dest] && wanted;
    end
    swap_dest_next = pick_round_robin(swap_dests_next, phase);
    for (int dest = 0; dest < NUM_PORTS; dest++) begin
      swap_movable_next[dest] = dest_matched[dest] && eligible[dest_match[dest]][swap_dest_next];
    end
    for (int source = 0; source < NUM_PORTS; source++) begin
      swap_sources_next[source] = !source_matched[source] && |(eligible[source] & swap_movable_next);
    end

    // second cycle of the search
    swap_source_next = pick_round_robin(swap_sources, phase);
    swap_taken_next = pick_round_robin(eligible[swap_source_next] & swap_movable, phase);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_end) begin
      offer_valid <= '0;
      offer_source <= '0;
      swap_found <= 1'b0;
      swap_dest <= '0;
      swap_movable <= '0;
      swap_sources <= '0;
      swap_ready <= 1'b0;
      swap_dest_ready <= '0;
      swap_source <= '0;
      swap_taken <= '0;
      swap_partner <= '0;
    end else begin
      offer_valid <= offer_valid_next;
      offer_source <= offer_source_next;
      swap_found <= |swap_dests_next && |swap_sources_next;
      swap_dest <= swap_dest_next;
      swap_movable <= swap_movable_next;
      swap_sources <= swap_sources_next;
      swap_ready <= swap_found;
      swap_dest_ready <= swap_dest;
      swap_source <= swap_source_next;
      swap_taken <= swap_taken_next;
      swap_partner <= dest_match[swap_taken_next];
    end
  end

  // Accepts, second half of a round: every source takes one offer that still
  // holds, in round-robin order. A pointer moves only past an accepted pair,
  // so that the choices fall apart and no pair starves.
  always_comb begin
    for (int source = 0; source < NUM_PORTS; source++) begin
      for (int dest = 0; dest < NUM_PORTS; dest++) begin
        offered[source][dest] = offer_valid[dest] && offer_source[dest] == PORT_W'(source)
                                && !source_matched[source] && !dest_matched[dest];
      end
      accept_valid[source] = |offered[source];
      accept_dest[source] = pick_round_robin(offered[source], accept_pointer[source]);
    end
    for (int dest = 0; dest < NUM_PORTS; dest++) begin
      dest_accepted[dest] = offered[offer_source[dest]][dest] && accept_dest[offer_source[dest]] == PORT_W'(dest);
    end
    round = |accept_valid;
    swap = !round
           && swap_ready
           && !source_matched[swap_source]
           && !dest_matched[swap_dest_ready]
           && source_matched[swap_partner]
           && source_match[swap_partner] == swap_taken
           && eligible[swap_partner][swap_dest_ready];
  end

  // matching so far, with this cycle's round or swap
  always_comb begin
    grant_count = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (fixed_step) begin
        source_next[port] = fixed_ok[port];
        source_next_dest[port] = PORT_W'(port) + rotation;
        dest_next[port] = fixed_ok[PORT_W'(port) - rotation];
        dest_next_source[port] = PORT_W'(port) - rotation;
      end else if (round) begin
        source_next[port] = source_matched[port] || accept_valid[port];
        source_next_dest[port] = source_matched[port] ? source_match[port] : accept_dest[port];
        dest_next[port] = dest_matched[port] || dest_accepted[port];
        dest_next_source[port] = dest_matched[port] ? dest_match[port] : offer_source[port];
      end else if (swap) begin
        source_next[port] = source_matched[port] || swap_source == PORT_W'(port);
        if (swap_source == PORT_W'(port)) begin
          source_next_dest[port] = swap_taken;
        end else if (swap_partner == PORT_W'(port)) begin
          source_next_dest[port] = swap_dest_ready;
        end else begin
          source_next_dest[port] = source_match[port];
        end
        dest_next[port] = dest_matched[port] || swap_dest_ready == PORT_W'(port);
        if (swap_taken == PORT_W'(port)) begin
          dest_next_source[port] = swap_source;
        end else if (swap_dest_ready == PORT_W'(port)) begin
          dest_next_source[port] = swap_partner;
        end else begin
          dest_next_source[port] = dest_match[port];
        end
      end else begin
        source_next[port] = source_matched[port];
        source_next_dest[port] = source_match[port];
        dest_next[port] = dest_matched[port];
        dest_next_source[port] = dest_match[port];
      end
      grant_count = grant_count + {3'b000, dest_next[port]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_matched <= '0;
      source_match <= '0;
      dest_matched <= '0;
      dest_match <= '0;
      last_valid <= '0;
      last_dest <= '0;
      offer_pointer <= '0;
      accept_pointer <= '0;
    end else begin
      if (frame_end) begin
        source_matched <= '0;
        dest_matched <= '0;
        last_valid <= source_next;
        last_dest <= source_next_dest;
      end else begin
        source_matched <= source_next;
        source_match <= source_next_dest;
        dest_matched <= dest_next;
        dest_match <= dest_next_source;
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (accept_valid[port]) begin
          accept_pointer[port] <= accept_dest[port] + 1'b1;
        end
        if (dest_accepted[port]) begin
          offer_pointer[port] <= offer_source[port] + 1'b1;
        end
      end
    end
  end

  // egress credits, one per line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (credit_pulse[port] && !(frame_end && dest_next[port])) begin
          credit_count[port] <= credit_count[port] + 1'b1;
        end else if (!credit_pulse[port] && frame_end && dest_next[port]) begin
          credit_count[port] <= credit_count[port] - 1'b1;
        end
      end
    end
  end

  // grant registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xin_grant_valid <= '0;
      xin_grant_dest <= '0;
      sel_valid <= '0;
      sel_source <= '0;
      line_count <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        xin_grant_valid[port] <= frame_end && source_next[port];
        if (frame_end && source_next[port]) begin
          xin_grant_dest[port] <= source_next_dest[port];
        end
        sel_valid[port] <= frame_end && dest_next[port];
        if (frame_end && dest_next[port]) begin
          sel_source[port] <= dest_next_source[port];
        end
      end
      line_count <= frame_end ? grant_count : 4'h0;
    end
  end

endmodule
