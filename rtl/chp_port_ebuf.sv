module chp_port_ebuf
  import chp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 ready,
  input  logic                 test_mode,

  // crossbar sink
  input  logic                 xout_valid,
  input  logic [BEAT_W-1:0]    xout_data,
  input  logic                 xout_perr,
  input  logic [CTL_W-1:0]     xout_ctl,
  output logic                 xout_credit,

  // halves waiting, per source port
  output logic [NUM_PORTS-1:0] critical_ready,
  output logic [NUM_PORTS-1:0] second_ready,
  output logic                 engine_free,
  input  logic                 half_start,
  input  logic [PORT_W-1:0]    half_source,
  input  logic                 half_second,

  // beat to the transmitter
  output logic                 beat_valid,
  output logic [BEAT_W-1:0]    beat_data,
  output logic                 beat_perr,
  output logic [CTL_W-1:0]     beat_ctl
);

  localparam int LINES = EGRESS_LINES;
  localparam int LINE_W = $clog2(LINES);
  localparam int COUNT_W = $clog2(LINES + 1);
  localparam int META_W = PORT_W + 1 + TAG_W + 1;

  // lowest set bit, searched in groups of eight
  function automatic logic [LINE_W-1:0] first_set(input logic [LINES-1:0] vector);
    logic [LINES/8-1:0] group_any;
    logic [2:0]         group_low [LINES/8];
    logic [LINE_W-4:0]  group;
    for (int g = 0; g < LINES / 8; g++) begin
      group_any[g] = |vector[8*g +: 8];
      group_low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (vector[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    group = '0;
    for (int g = LINES / 8 - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group = (LINE_W-3)'(g);
      end
    end
    return {group, group_low[group]};
  endfunction

  // input registers
  logic              valid_in;
  logic [BEAT_W-1:0] data_in;
  logic              perr_in;
  logic [CTL_W-1:0]  ctl_in;

  always_ff @(posedge clk) begin
    valid_in <= xout_valid;
    data_in <= xout_data;
    perr_in <= xout_perr;
    ctl_in <= xout_ctl;
  end

  // write side
  logic              write_valid;
  logic [2:0]        write_beat;
  logic [LINE_W-1:0] write_slot;
  logic [PORT_W-1:0] write_source;
  logic [LINE_W-1:0] alloc_slot;
  logic [LINE_W-1:0] beat_slot;
  logic              line_start;
  logic              critical_end;
  logic              line_end;

  assign write_valid = valid_in & ~reset;
  assign line_start = write_valid & (write_beat == 3'd0);
  assign critical_end = write_valid & (write_beat == 3'd3);
  assign line_end = write_valid & (write_beat == 3'd7);
  assign beat_slot = (write_beat == 3'd0) ? alloc_slot : write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_beat <= '0;
      write_slot <= '0;
      write_source <= '0;
    end else begin
      if (write_valid) begin
        write_beat <= write_beat + 1'b1;
      end
      if (line_start) begin
        write_slot <= alloc_slot;
        write_source <= ctl_in[CTL_PORT_LSB +: PORT_W];
      end
    end
  end

  // the scheduler's egress credits leave a free slot at every line start
  logic [LINES-1:0]  free;
  logic [LINES-1:0]  free_next;
  logic [LINES-1:0]  second_written;
  logic              release_line;
  logic [LINE_W-1:0] release_slot;

  always_comb begin
    free_next = free;
    if (line_start) begin
      free_next[alloc_slot] = 1'b0;
    end
    if (release_line) begin
      free_next[release_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= '1;
      alloc_slot <= '0;
      second_written <= '0;
    end else begin
      free <= free_next;
      alloc_slot <= first_set(free_next);
      if (line_start) begin
        second_written[alloc_slot] <= 1'b0;
      end
      if (line_end) begin
        second_written[write_slot] <= 1'b1;
      end
    end
  end

  // line metadata and beat parity flags, one clock gate per slot each
  logic [META_W-1:0] meta [LINES];
  logic [7:0]        beat_flags [LINES];
  logic [META_W-1:0] meta_in;

  assign meta_in = {ctl_in[CTL_CANCEL_BIT], ctl_in[CTL_TAG_LSB +: TAG_W], ctl_in[CTL_KIND_BIT], ctl_in[CTL_PORT_LSB +: PORT_W]};

  for (genvar i = 0; i < LINES; i++) begin : g_line
    logic meta_clk;
    logic flags_clk;

    chp_clock_gate u_meta_gate (
      .clk      (clk),
      .enable   ((line_start & (alloc_slot == LINE_W'(i))) | reset),
      .test_en  (test_mode),
      .gated_clk(meta_clk)
    );

    chp_clock_gate u_flags_gate (
      .clk      (clk),
      .enable   ((write_valid & (beat_slot == LINE_W'(i))) | reset),
      .test_en  (test_mode),
      .gated_clk(flags_clk)
    );

    logic [META_W-1:0] meta_stored;

    always_ff @(posedge meta_clk) begin
      if (reset) begin
        meta_stored <= '0;
      end else begin
        meta_stored <= meta_in;
      end
    end

    assign meta[i] = meta_stored;

    logic [7:0] flags_stored;

    always_ff @(posedge flags_clk) begin
      if (reset) begin
        flags_stored <= '0;
      end else begin
        flags_stored <= {perr_in, flags_stored[7:1]};
      end
    end

    assign beat_flags[i] = flags_stored;
  end

  // per-source line lists, with the head at the oldest line whose second half is still here and the
  // critical pointer at the oldest line whose critical half is still here
  logic [LINE_W-1:0]  list_head [NUM_PORTS];
  logic [LINE_W-1:0]  list_critical [NUM_PORTS];
  logic [LINE_W-1:0]  list_tail [NUM_PORTS];
  logic [COUNT_W-1:0] line_count [NUM_PORTS];
  logic [COUNT_W-1:0] critical_count [NUM_PORTS];
  logic [LINE_W-1:0]  next_line [LINES];
  logic [LINE_W-1:0]  start_slot;
  logic [LINE_W-1:0]  start_following;
  logic [NUM_PORTS-1:0] appended;
  logic [NUM_PORTS-1:0] critical_sent;
  logic [NUM_PORTS-1:0] second_sent;

  assign start_slot = half_second ? list_head[half_source] : list_critical[half_source];
  assign start_following = next_line[start_slot];

  always_comb begin
    for (int s = 0; s < NUM_PORTS; s++) begin
      appended[s] = critical_end & (write_source == PORT_W'(s));
      critical_sent[s] = half_start & ~half_second & (half_source == PORT_W'(s));
      second_sent[s] = half_start & half_second & (half_source == PORT_W'(s));
    end
  end

  // the ready flags lag the lists by a cycle, which the arbiter allows for
  always_ff @(posedge clk) begin
    if (reset) begin
      critical_ready <= '0;
      second_ready <= '0;
    end else begin
      for (int s = 0; s < NUM_PORTS; s++) begin
        critical_ready[s] <= (critical_count[s] != '0);
        second_ready[s] <= (line_count[s] != critical_count[s]) & second_written[list_head[s]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < NUM_PORTS; s++) begin
        list_head[s] <= '0;
        list_critical[s] <= '0;
        list_tail[s] <= '0;
        line_count[s] <= '0;
        critical_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < NUM_PORTS; s++) begin
        critical_count[s] <= critical_count[s] + COUNT_W'(appended[s]) - COUNT_W'(critical_sent[s]);
        line_count[s] <= line_count[s] + COUNT_W'(appended[s]) - COUNT_W'(second_sent[s]);
        if (appended[s] & ((critical_count[s] == '0) | ((critical_count[s] == COUNT_W'(1)) & critical_sent[s]))) begin
          list_critical[s] <= write_slot;
        end else if (critical_sent[s]) begin
          list_critical[s] <= start_following;
        end
        if (appended[s] & ((line_count[s] == '0) | ((line_count[s] == COUNT_W'(1)) & second_sent[s]))) begin
          list_head[s] <= write_slot;
        end else if (second_sent[s]) begin
          list_head[s] <= start_following;
        end
        if (appended[s]) begin
          list_tail[s] <= write_slot;
        end
      end
    end
  end

  logic next_clk;
  logic link_line;

  assign link_line = critical_end & (line_count[write_source] != '0);

  chp_clock_gate u_next_gate (
    .clk      (clk),
    .enable   (link_line | reset),
    .test_en  (test_mode),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (reset) begin
        next_line[i] <= '0;
      end else if (list_tail[write_source] == LINE_W'(i)) begin
        next_line[i] <= write_slot;
      end
    end
  end

  // read engine, one half of four beats per start
  logic              engine_active;
  logic [LINE_W-1:0] engine_slot;
  logic              engine_second;
  logic [1:0]        engine_beat;
  logic              out_valid;
  logic [LINE_W-1:0] out_slot;
  logic              out_second;
  logic [1:0]        out_beat;

  assign engine_free = ~engine_active | (engine_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_active <= 1'b0;
      engine_slot <= '0;
      engine_second <= 1'b0;
      engine_beat <= '0;
      out_valid <= 1'b0;
      out_slot <= '0;
      out_second <= 1'b0;
      out_beat <= '0;
    end else begin
      if (half_start) begin
        engine_active <= 1'b1;
        engine_slot <= start_slot;
        engine_second <= half_second;
        engine_beat <= '0;
      end else if (engine_active) begin
        engine_active <= (engine_beat != 2'd3);
        engine_beat <= engine_beat + 1'b1;
      end
      out_valid <= engine_active;
      out_slot <= engine_slot;
      out_second <= engine_second;
      out_beat <= engine_beat;
    end
  end

  assign release_line = out_valid & out_second & (out_beat == 2'd3);
  assign release_slot = out_slot;

  // critical halves in one macro, second halves in the other
  logic [BEAT_W-1:0] critical_data;
  logic [BEAT_W-1:0] second_data;

  chp_sram_128x64 u_critical (
    .clk       (clk),
    .test_en   (test_mode),
    .write_en  (write_valid & ~write_beat[2]),
    .write_addr({beat_slot, write_beat[1:0]}),
    .write_data(data_in),
    .read_en   (engine_active & ~engine_second),
    .read_addr ({engine_slot, engine_beat}),
    .read_data (critical_data)
  );

  chp_sram_128x64 u_second (
    .clk       (clk),
    .test_en   (test_mode),
    .write_en  (write_valid & write_beat[2]),
    .write_addr({beat_slot, write_beat[1:0]}),
    .write_data(data_in),
    .read_en   (engine_active & engine_second),
    .read_addr ({engine_slot, engine_beat}),
    .read_data (second_data)
  );

  // beat to the transmitter
  logic [META_W-1:0] out_meta;
  logic [7:0]        out_flags;

  assign out_meta = meta[out_slot];
  assign out_flags = beat_flags[out_slot];
  assign beat_valid = out_valid;
  assign beat_data = out_second ? second_data : critical_data;
  assign beat_perr = out_flags[{out_second, out_beat}];
  assign beat_ctl = {out_meta[META_W-1], out_beat, out_second, out_meta[META_W-2:0]};

  // egress credits, all owed out of reset
  logic [COUNT_W-1:0] credit_owed;
  logic               credit_grant;

  assign credit_grant = ready & (credit_owed != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_owed <= COUNT_W'(LINES);
      xout_credit <= 1'b0;
    end else begin
      credit_owed <= credit_owed + COUNT_W'(release_line) - COUNT_W'(credit_grant);
      xout_credit <= credit_grant;
    end
  end

endmodule
