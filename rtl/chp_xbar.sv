module chp_xbar
  import chp_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // line starts from the scheduler, one per destination
  input  logic [NUM_PORTS-1:0]                     sel_valid,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]         sel_source,

  // beats from the sources
  input  logic [NUM_PORTS-1:0]                     xin_valid,
  input  logic [NUM_PORTS-1:0][BEAT_W-1:0]         xin_data,
  input  logic [NUM_PORTS-1:0]                     xin_perr,
  input  logic [NUM_PORTS-1:0][CTL_W-1:0]          xin_ctl,

  // beats to the destinations
  output logic [NUM_PORTS-1:0]                     xout_valid,
  output logic [NUM_PORTS-1:0][BEAT_W-1:0]         xout_data,
  output logic [NUM_PORTS-1:0]                     xout_perr,
  output logic [NUM_PORTS-1:0][CTL_W-1:0]          xout_ctl
);

  localparam int LINE_BEATS = 8;
  localparam int COUNT_W = 4;

  // The grant reaches the source's input flop one edge after the scheduler's
  // register and the first beat leaves the source XIN_LATENCY edges later,
  // to be captured here one edge after that. The select is delayed to match.
  localparam int SELECT_STAGES = XIN_LATENCY + 1;

  logic [NUM_PORTS-1:0]                    source_valid;
  logic [NUM_PORTS-1:0][BEAT_W-1:0]        source_data;
  logic [NUM_PORTS-1:0]                    source_perr;
  logic [NUM_PORTS-1:0][CTL_W-1:0]         source_ctl;

  logic [SELECT_STAGES-1:0][NUM_PORTS-1:0]              delay_valid;
  logic [SELECT_STAGES-1:0][NUM_PORTS-1:0][PORT_W-1:0]  delay_source;
  logic [NUM_PORTS-1:0][PORT_W-1:0]        active_source;
  logic [NUM_PORTS-1:0][COUNT_W-1:0]       active_beats;

  // source capture, placed beside each source partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= '0;
      source_data <= '0;
      source_perr <= '0;
      source_ctl <= '0;
    end else begin
      source_valid <= xin_valid;
      source_data <= xin_data;
      source_perr <= xin_perr;
      source_ctl <= xin_ctl;
    end
  end

  // select delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_source <= '0;
    end else begin
      delay_valid[0] <= sel_valid;
      delay_source[0] <= sel_source;
      for (int stage = 1; stage < SELECT_STAGES; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
        delay_source[stage] <= delay_source[stage-1];
      end
    end
  end

  // active line of each destination
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_source <= '0;
      active_beats <= '0;
    end else begin
      for (int dest = 0; dest < NUM_PORTS; dest++) begin
        if (delay_valid[SELECT_STAGES-1][dest]) begin
          active_source[dest] <= delay_source[SELECT_STAGES-1][dest];
          active_beats[dest] <= COUNT_W'(LINE_BEATS);
        end else if (active_beats[dest] != '0) begin
          active_beats[dest] <= active_beats[dest] - 1'b1;
        end
      end
    end
  end

  // output multiplexers, placed beside each destination partition;
  // the port field of ctl becomes the source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xout_valid <= '0;
      xout_data <= '0;
      xout_perr <= '0;
      xout_ctl <= '0;
    end else begin
      for (int dest = 0; dest < NUM_PORTS; dest++) begin
        xout_valid[dest] <= (active_beats[dest] != '0) && source_valid[active_source[dest]];
        xout_data[dest] <= source_data[active_source[dest]];
        xout_perr[dest] <= source_perr[active_source[dest]];
        xout_ctl[dest] <= {source_ctl[active_source[dest]][CTL_W-1:PORT_W], active_source[dest]};
      end
    end
  end

endmodule
