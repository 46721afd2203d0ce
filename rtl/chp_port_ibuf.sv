module chp_port_ibuf
  import chp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,

  // checked beat from the link
  input  logic                 beat_valid,
  input  logic [BEAT_W-1:0]    beat_data,
  input  logic [CTL_W-1:0]     beat_ctl,
  input  logic                 beat_perr,

  // crossbar source
  output logic [NUM_PORTS-1:0] xin_req,
  input  logic                 xin_grant_valid,
  input  logic [PORT_W-1:0]    xin_grant_dest,
  output logic                 xin_valid,
  output logic [BEAT_W-1:0]    xin_data,
  output logic                 xin_perr,
  output logic [CTL_W-1:0]     xin_ctl,

  output logic                 line_release,
  output logic                 sts_line_rx
);

  localparam int LINES = RX_DAT_CAPACITY / 8;
  localparam int LINE_W = $clog2(LINES);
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

  // write side
  logic [2:0]        write_beat;
  logic [LINE_W-1:0] write_slot;
  logic [PORT_W-1:0] write_dest;
  logic [LINE_W-1:0] alloc_slot;
  logic [LINE_W-1:0] beat_slot;
  logic              line_start;
  logic              line_end;

  assign line_start = beat_valid & (write_beat == 3'd0);
  assign line_end = beat_valid & (write_beat == 3'd7);
  assign beat_slot = (write_beat == 3'd0) ? alloc_slot : write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_beat <= '0;
      write_slot <= '0;
      write_dest <= '0;
      sts_line_rx <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_beat <= write_beat + 1'b1;
      end
      if (line_start) begin
        write_slot <= alloc_slot;
        write_dest <= beat_ctl[CTL_PORT_LSB +: PORT_W];
      end
      sts_line_rx <= line_end;
    end
  end

  // the link data credits leave a free slot at every line start
  logic [LINES-1:0]  free;
  logic [LINES-1:0]  free_next;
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
    end else begin
      free <= free_next;
      alloc_slot <= first_set(free_next);
    end
  end

  // line metadata and beat parity flags, one clock gate per slot each
  logic [META_W-1:0] meta [LINES];
  logic [7:0]        beat_flags [LINES];
  logic [META_W-1:0] meta_in;

  assign meta_in = {beat_ctl[CTL_CANCEL_BIT], beat_ctl[CTL_TAG_LSB +: TAG_W], beat_ctl[CTL_KIND_BIT], beat_ctl[CTL_PORT_LSB +: PORT_W]};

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
      .enable   ((beat_valid & (beat_slot == LINE_W'(i))) | reset),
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

    // flags shift in from the top, so beat 0 ends in bit 0
    logic [7:0] flags_stored;

    always_ff @(posedge flags_clk) begin
      if (reset) begin
        flags_stored <= '0;
      end else begin
        flags_stored <= {beat_perr, flags_stored[7:1]};
      end
    end

    assign beat_flags[i] = flags_stored;
  end

  // per-destination line order
  logic [LINE_W-1:0]    list_head [NUM_PORTS];
  logic [LINE_W-1:0]    list_tail [NUM_PORTS];
  logic [NUM_PORTS-1:0] list_valid;
  logic [NUM_PORTS-1:0] list_valid_next;
  logic [LINE_W-1:0]    next_line [LINES];
  logic                 grant_valid_in;
  logic [PORT_W-1:0]    grant_dest_in;
  logic                 grant;
  logic [LINE_W-1:0]    grant_slot;
  logic [LINE_W-1:0]    grant_following;
  logic                 grant_last;

  always_ff @(posedge clk) begin
    grant_valid_in <= xin_grant_valid;
    grant_dest_in <= xin_grant_dest;
  end

  assign grant = grant_valid_in & ~reset & list_valid[grant_dest_in];
  assign grant_slot = list_head[grant_dest_in];
  assign grant_following = next_line[grant_slot];
  assign grant_last = (grant_slot == list_tail[grant_dest_in]);

  logic [NUM_PORTS-1:0] popped;
  logic [NUM_PORTS-1:0] appended;

  always_comb begin
    for (int d = 0; d < NUM_PORTS; d++) begin
      popped[d] = grant & (grant_dest_in == PORT_W'(d));
      appended[d] = line_end & (write_dest == PORT_W'(d));
    end
  end

  assign list_valid_next = appended | (list_valid & ~(popped & {NUM_PORTS{grant_last}}));

  always_ff @(posedge clk) begin
    if (reset) begin
      list_valid <= '0;
      xin_req <= '0;
      for (int d = 0; d < NUM_PORTS; d++) begin
        list_head[d] <= '0;
        list_tail[d] <= '0;
      end
    end else begin
      list_valid <= list_valid_next;
      xin_req <= list_valid_next;
      for (int d = 0; d < NUM_PORTS; d++) begin
        if (popped[d] & ~grant_last) begin
          list_head[d] <= grant_following;
        end else if (appended[d] & (~list_valid[d] | (popped[d] & grant_last))) begin
          list_head[d] <= write_slot;
        end
        if (appended[d]) begin
          list_tail[d] <= write_slot;
        end
      end
    end
  end

  logic next_clk;
  logic link_line;

  assign link_line = line_end & list_valid[write_dest];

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
      end else if (list_tail[write_dest] == LINE_W'(i)) begin
        next_line[i] <= write_slot;
      end
    end
  end

  // the grant register, the read address, the macro output and the crossbar register make up
  // XIN_LATENCY = 3
  logic              read_active;
  logic [LINE_W-1:0] read_slot;
  logic [2:0]        read_beat;
  logic              out_valid;
  logic [LINE_W-1:0] out_slot;
  logic [2:0]        out_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_slot <= '0;
      read_beat <= '0;
      out_valid <= 1'b0;
      out_slot <= '0;
      out_beat <= '0;
    end else begin
      if (grant) begin
        read_active <= 1'b1;
        read_slot <= grant_slot;
        read_beat <= '0;
      end else if (read_active) begin
        read_active <= (read_beat != 3'd7);
        read_beat <= read_beat + 1'b1;
      end
      out_valid <= read_active;
      out_slot <= read_slot;
      out_beat <= read_beat;
    end
  end

  assign release_line = out_valid & (out_beat == 3'd7);
  assign release_slot = out_slot;
  assign line_release = release_line;

  // critical halves in one macro, second halves in the other
  logic [BEAT_W-1:0] critical_data;
  logic [BEAT_W-1:0] second_data;

  chp_sram_128x64 u_critical (
    .clk       (clk),
    .test_en   (test_mode),
    .write_en  (beat_valid & ~write_beat[2]),
    .write_addr({beat_slot, write_beat[1:0]}),
    .write_data(beat_data),
    .read_en   (read_active & ~read_beat[2]),
    .read_addr ({read_slot, read_beat[1:0]}),
    .read_data (critical_data)
  );

  chp_sram_128x64 u_second (
    .clk       (clk),
    .test_en   (test_mode),
    .write_en  (beat_valid & write_beat[2]),
    .write_addr({beat_slot, write_beat[1:0]}),
    .write_data(beat_data),
    .read_en   (read_active & read_beat[2]),
    .read_addr ({read_slot, read_beat[1:0]}),
    .read_data (second_data)
  );

  // crossbar register
  logic [META_W-1:0] out_meta;
  logic [7:0]        out_flags;

  assign out_meta = meta[out_slot];
  assign out_flags = beat_flags[out_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      xin_valid <= 1'b0;
      xin_data <= '0;
      xin_perr <= 1'b0;
      xin_ctl <= '0;
    end else begin
      xin_valid <= out_valid;
      xin_data <= out_valid ? (out_beat[2] ? second_data : critical_data) : '0;
      xin_perr <= out_valid & out_flags[out_beat];
      xin_ctl <= out_valid ? {out_meta[META_W-1], out_beat[1:0], out_beat[2], out_meta[META_W-2:0]} : '0;
    end
  end

endmodule
