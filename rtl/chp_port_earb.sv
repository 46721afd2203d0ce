module chp_port_earb
  import chp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // settings from the register file
  input  logic [4*NUM_PORTS-1:0] cfg_weight,
  input  logic [3:0]             cfg_limit,

  // halves waiting, per source port
  input  logic [NUM_PORTS-1:0]   critical_ready,
  input  logic [NUM_PORTS-1:0]   second_ready,
  input  logic                   engine_free,
  input  logic                   half_credit,

  // next half
  output logic                   half_start,
  output logic [PORT_W-1:0]      half_source,
  output logic                   half_second
);

  // setting registers
  logic [4*NUM_PORTS-1:0] weight;
  logic [3:0]             limit;

  always_ff @(posedge clk) begin
    weight <= cfg_weight;
    limit <= cfg_limit;
  end

  // first requester after the given port, wrapping round to it last
  function automatic logic [PORT_W-1:0] next_after(input logic [NUM_PORTS-1:0] request, input logic [PORT_W-1:0] last);
    logic [PORT_W-1:0] choice;
    logic              found;
    choice = last;
    found = 1'b0;
    for (int i = 1; i <= NUM_PORTS; i++) begin
      logic [PORT_W-1:0] port;
      port = last + PORT_W'(i);
      if (~found & request[port]) begin
        choice = port;
        found = 1'b1;
      end
    end
    return choice;
  endfunction

  // arbiter state
  logic [PORT_W-1:0] current;
  logic [3:0]        current_left;
  logic [PORT_W-1:0] second_last;
  logic [3:0]        passed [NUM_PORTS];

  // a second half that has been passed by limit critical halves goes next
  logic [3:0]           limit_effective;
  logic [NUM_PORTS-1:0] starved;
  logic                 pick_any;
  logic [PORT_W-1:0]    pick_source;
  logic                 pick_second;

  assign limit_effective = (limit == 4'd0) ? 4'd1 : limit;

  always_comb begin
    for (int s = 0; s < NUM_PORTS; s++) begin
      starved[s] = second_ready[s] & (passed[s] >= limit_effective);
    end
    pick_any = |{starved, critical_ready, second_ready};
    if (|starved) begin
      pick_source = next_after(starved, second_last);
      pick_second = 1'b1;
    end else if (|critical_ready) begin
      if (critical_ready[current] & (current_left != 4'd0)) begin
        pick_source = current;
      end else begin
        pick_source = next_after(critical_ready, current);
      end
      pick_second = 1'b0;
    end else begin
      pick_source = next_after(second_ready, second_last);
      pick_second = 1'b1;
    end
  end

  // the pick is registered and dropped for two cycles after every start, because a start changes the
  // lists and the ready flags show the change a cycle later
  logic pick_valid;
  logic start_before;

  assign half_start = pick_valid & engine_free & half_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      start_before <= 1'b0;
      half_source <= '0;
      half_second <= 1'b0;
    end else begin
      pick_valid <= pick_any & ~half_start & ~start_before;
      start_before <= half_start;
      half_source <= pick_source;
      half_second <= pick_second;
    end
  end

  // weighted round robin over critical halves, plain round robin over second halves
  logic [3:0] start_weight;

  assign start_weight = weight[4*half_source +: 4];

  always_ff @(posedge clk) begin
    if (reset) begin
      current <= '0;
      current_left <= '0;
      second_last <= '0;
    end else if (half_start) begin
      if (half_second) begin
        second_last <= half_source;
      end else begin
        if ((half_source == current) & (current_left != 4'd0)) begin
          current_left <= current_left - 1'b1;
        end else begin
          current <= half_source;
          current_left <= (start_weight == 4'd0) ? 4'd0 : start_weight - 1'b1;
        end
      end
    end
  end

  // passes since the source last had no complete second half with its critical half sent. The count is
  // kept when a second half leaves, because the younger ones of the source may have been passed as often,
  // so it bounds every waiting second half of the source.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < NUM_PORTS; s++) begin
        passed[s] <= '0;
      end
    end else begin
      for (int s = 0; s < NUM_PORTS; s++) begin
        if (~second_ready[s]) begin
          passed[s] <= '0;
        end else if (half_start & ~half_second & (passed[s] != 4'hf)) begin
          passed[s] <= passed[s] + 1'b1;
        end
      end
    end
  end

endmodule
