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

  // one pulse per granted line
  output logic                                     line_event
);

  localparam int LINE_BEATS = 8;
  localparam int WAIT_W = 3;
  localparam int CREDIT_W = 6;

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] request;
  logic [NUM_PORTS-1:0]                credit_pulse;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0]  credit_count;
  logic [NUM_PORTS-1:0][WAIT_W-1:0]    source_wait;
  logic [NUM_PORTS-1:0][WAIT_W-1:0]    dest_wait;
  logic [NUM_PORTS-1:0][PORT_W-1:0]    source_pointer;
  logic [PORT_W-1:0]                   dest_pointer;

  logic [NUM_PORTS-1:0]                source_free;
  logic [NUM_PORTS-1:0]                dest_open;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] candidate;
  logic [NUM_PORTS-1:0]                dest_wanted;
  logic [NUM_PORTS-1:0][PORT_W-1:0]    dest_choice;
  logic                                grant;
  logic [PORT_W-1:0]                   grant_dest;
  logic [PORT_W-1:0]                   grant_source;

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

  // eligibility
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      source_free[port] = source_wait[port] == '0;
      dest_open[port] = (dest_wait[port] == '0) && (credit_count[port] != '0);
    end
    for (int dest = 0; dest < NUM_PORTS; dest++) begin
      for (int source = 0; source < NUM_PORTS; source++) begin
        candidate[dest][source] = request[source][dest] & source_free[source] & dest_open[dest];
      end
      dest_wanted[dest] = |candidate[dest];
    end
  end

  // round robin over the sources of each destination, then over destinations
  always_comb begin
    for (int dest = 0; dest < NUM_PORTS; dest++) begin
      dest_choice[dest] = pick_round_robin(candidate[dest], source_pointer[dest]);
    end
    grant = |dest_wanted;
    grant_dest = pick_round_robin(dest_wanted, dest_pointer);
    grant_source = dest_choice[grant_dest];
  end

  // A source and a destination stay busy for one line. The window also hides
  // the granted source's stale request bit, so the source must update it
  // within five edges of capturing the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_wait <= '0;
      dest_wait <= '0;
      source_pointer <= '0;
      dest_pointer <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (grant && grant_source == PORT_W'(port)) begin
          source_wait[port] <= WAIT_W'(LINE_BEATS - 1);
        end else if (source_wait[port] != '0) begin
          source_wait[port] <= source_wait[port] - 1'b1;
        end
        if (grant && grant_dest == PORT_W'(port)) begin
          dest_wait[port] <= WAIT_W'(LINE_BEATS - 1);
          source_pointer[port] <= grant_source + 1'b1;
        end else if (dest_wait[port] != '0) begin
          dest_wait[port] <= dest_wait[port] - 1'b1;
        end
      end
      if (grant) begin
        dest_pointer <= grant_dest + 1'b1;
      end
    end
  end

  // egress credits, one per line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (credit_pulse[port] && !(grant && grant_dest == PORT_W'(port))) begin
          credit_count[port] <= credit_count[port] + 1'b1;
        end else if (!credit_pulse[port] && grant && grant_dest == PORT_W'(port)) begin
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
      line_event <= 1'b0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        xin_grant_valid[port] <= grant && grant_source == PORT_W'(port);
        if (grant && grant_source == PORT_W'(port)) begin
          xin_grant_dest[port] <= grant_dest;
        end
        sel_valid[port] <= grant && grant_dest == PORT_W'(port);
        if (grant && grant_dest == PORT_W'(port)) begin
          sel_source[port] <= grant_source;
        end
      end
      line_event <= grant;
    end
  end

endmodule
