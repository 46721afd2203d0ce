module tb_xbar;
  import chp_pkg::*;

  localparam int N = NUM_PORTS;
  localparam int LINE_BEATS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [N-1:0][N-1:0]        xin_req;
  logic [N-1:0]               xin_grant_valid;
  logic [N-1:0][PORT_W-1:0]   xin_grant_dest;
  logic [N-1:0]               xout_credit;
  logic [N-1:0]               sel_valid;
  logic [N-1:0][PORT_W-1:0]   sel_source;
  logic [3:0]                 line_count;
  logic [N-1:0]               xin_valid;
  logic [N-1:0][BEAT_W-1:0]   xin_data;
  logic [N-1:0]               xin_perr;
  logic [N-1:0][CTL_W-1:0]    xin_ctl;
  logic [N-1:0]               xout_valid;
  logic [N-1:0][BEAT_W-1:0]   xout_data;
  logic [N-1:0]               xout_perr;
  logic [N-1:0][CTL_W-1:0]    xout_ctl;

  chp_xbar_sched u_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .xin_req        (xin_req),
    .xin_grant_valid(xin_grant_valid),
    .xin_grant_dest (xin_grant_dest),
    .xout_credit    (xout_credit),
    .sel_valid      (sel_valid),
    .sel_source     (sel_source),
    .line_count     (line_count)
  );

  chp_xbar u_xbar (
    .clk       (clk),
    .rst_n     (rst_n),
    .sel_valid (sel_valid),
    .sel_source(sel_source),
    .xin_valid (xin_valid),
    .xin_data  (xin_data),
    .xin_perr  (xin_perr),
    .xin_ctl   (xin_ctl),
    .xout_valid(xout_valid),
    .xout_data (xout_data),
    .xout_perr (xout_perr),
    .xout_ctl  (xout_ctl)
  );

  always #1 clk = ~clk;

  // A source streams a granted line XIN_LATENCY edges after capturing the
  // grant and updates its request bits req_delay edges after it. A sink
  // returns the credit of a line credit_delay cycles after its last beat.
  int req_delay = 1;
  int credit_delay = 4;
  int credit_spacing = 0;
  string pattern = "shift";
  int seed = 1;
  int run_cycles = 4000;
  int warmup = 200;

  // source state
  int edge_count = 0;
  int pending [N][N];
  int visible [N][N];
  int sent_seq [N][N];
  int stream_start [N];
  int stream_dest [N];
  int stream_seq [N];
  int next_start [N];
  int next_dest [N];
  int next_seq [N];
  bit next_busy [N];
  int update_edge [N][$];
  int update_dest [N][$];

  // sink state
  int credit_due [N][$];
  int last_credit_edge [N];
  int beat_count [N];
  int line_source [N];
  int line_seq [N];
  int received_seq [N][N];
  int lines_in [N];
  int lines_window [N];
  int lines_from [N];
  int lines_out_window [N];
  int outstanding [N];
  int max_outstanding [N];
  int errors = 0;
  int grants = 0;
  int line_events = 0;
  int grant_edge [N][N][$];
  int latency_min = 1000;
  int latency_max = 0;
  bit in_window;

  function automatic logic [BEAT_W-1:0] beat_data(int source, int dest, int seq, int beat);
    return {8'hA5, 8'(source), 8'(dest), 24'(seq), 8'(beat), 8'h5A};
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, text);
    end
  endtask

  // source models
  always @(posedge clk) begin
    if (!rst_n) begin
      xin_req <= '0;
      xin_valid <= '0;
      xin_data <= '0;
      xin_perr <= '0;
      xin_ctl <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        // grant captured by the input flop at this edge
        if (xin_grant_valid[s]) begin
          int d;
          d = int'(xin_grant_dest[s]);
          grants++;
          if (visible[s][d] == 0 || pending[s][d] == 0) begin
            fail($sformatf("source %0d granted for %0d without a line", s, d));
          end else begin
            pending[s][d]--;
          end
          if (next_busy[s]) begin
            fail($sformatf("source %0d granted twice before streaming", s));
          end
          next_busy[s] = 1'b1;
          next_start[s] = edge_count + XIN_LATENCY;
          next_dest[s] = d;
          next_seq[s] = sent_seq[s][d];
          sent_seq[s][d]++;
          update_edge[s].push_back(edge_count + req_delay);
          update_dest[s].push_back(d);
        end

        // request bits
        while (update_edge[s].size() > 0 && update_edge[s][0] <= edge_count) begin
          int d;
          void'(update_edge[s].pop_front());
          d = update_dest[s].pop_front();
          visible[s][d]--;
        end
        for (int d = 0; d < N; d++) begin
          xin_req[s][d] <= visible[s][d] > 0;
        end

        // beat output flop
        if (next_busy[s] && next_start[s] == edge_count) begin
          if (stream_start[s] >= 0 && edge_count - stream_start[s] < LINE_BEATS) begin
            fail($sformatf("source %0d lines overlap", s));
          end
          stream_start[s] = next_start[s];
          stream_dest[s] = next_dest[s];
          stream_seq[s] = next_seq[s];
          next_busy[s] = 1'b0;
        end
        if (stream_start[s] >= 0 && edge_count - stream_start[s] < LINE_BEATS) begin
          int beat;
          beat = edge_count - stream_start[s];
          xin_valid[s] <= 1'b1;
          xin_data[s] <= beat_data(s, stream_dest[s], stream_seq[s], beat);
          xin_perr[s] <= beat == 5;
          xin_ctl[s] <= {1'b0, 2'(beat % 4), 1'(beat / 4), 8'(stream_seq[s]), 1'b0, 3'(stream_dest[s])};
        end else begin
          xin_valid[s] <= 1'b0;
          xin_data[s] <= '0;
          xin_perr[s] <= 1'b0;
          xin_ctl[s] <= '0;
        end
      end
    end
  end

  // grant to first beat at the destination
  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < N; s++) begin
        if (xin_grant_valid[s]) begin
          grant_edge[s][xin_grant_dest[s]].push_back(edge_count);
        end
      end
      line_events += int'(line_count);
    end
  end

  // sink models
  always @(posedge clk) begin
    if (!rst_n) begin
      xout_credit <= '0;
    end else begin
      for (int d = 0; d < N; d++) begin
        if (xout_valid[d]) begin
          int s;
          int beat;
          logic [BEAT_W-1:0] expect_data;
          s = int'(xout_ctl[d][2:0]);
          beat = beat_count[d];
          if (beat == 0) begin
            line_source[d] = s;
            line_seq[d] = received_seq[s][d];
            if (grant_edge[s][d].size() == 0) begin
              fail($sformatf("sink %0d line from %0d without a grant", d, s));
            end else begin
              int latency;
              latency = edge_count - grant_edge[s][d].pop_front();
              latency_min = latency < latency_min ? latency : latency_min;
              latency_max = latency > latency_max ? latency : latency_max;
            end
          end else if (s != line_source[d]) begin
            fail($sformatf("sink %0d source changed inside a line", d));
          end
          expect_data = beat_data(line_source[d], d, line_seq[d], beat);
          if (xout_data[d] !== expect_data) begin
            fail($sformatf("sink %0d beat %0d data %h expected %h", d, beat, xout_data[d], expect_data));
          end
          if (xout_perr[d] !== (beat == 5)) begin
            fail($sformatf("sink %0d beat %0d perr", d, beat));
          end
          if (xout_ctl[d][15:3] !== {1'b0, 2'(beat % 4), 1'(beat / 4), 8'(line_seq[d]), 1'b0}) begin
            fail($sformatf("sink %0d beat %0d ctl %h", d, beat, xout_ctl[d]));
          end
          beat_count[d] = beat + 1;
          if (beat_count[d] == LINE_BEATS) begin
            beat_count[d] = 0;
            received_seq[line_source[d]][d]++;
            lines_in[d]++;
            if (in_window) begin
              lines_window[d]++;
              lines_from[line_source[d]]++;
            end
            credit_due[d].push_back(edge_count + credit_delay);
          end
        end else if (beat_count[d] != 0) begin
          fail($sformatf("sink %0d gap inside a line", d));
        end

        // one credit per cycle at most, with optional spacing for a slow egress
        if (credit_due[d].size() > 0 && credit_due[d][0] <= edge_count
            && edge_count - last_credit_edge[d] > credit_spacing) begin
          void'(credit_due[d].pop_front());
          last_credit_edge[d] = edge_count;
          xout_credit[d] <= 1'b1;
          outstanding[d]--;
        end else begin
          xout_credit[d] <= 1'b0;
        end
        if (sel_valid[d]) begin
          outstanding[d]++;
          if (in_window) begin
            lines_out_window[d]++;
          end
          if (outstanding[d] > max_outstanding[d]) begin
            max_outstanding[d] = outstanding[d];
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      edge_count <= edge_count + 1;
    end
  end

  initial begin
    int permutation [N];
    int total_window;
    real worst_cycles;
    void'($value$plusargs("req_delay=%d", req_delay));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    void'($value$plusargs("credit_spacing=%d", credit_spacing));
    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($urandom(seed));

    for (int p = 0; p < N; p++) begin
      stream_start[p] = -100;
      last_credit_edge[p] = -100;
      permutation[p] = p;
    end
    if (pattern == "random_perm") begin
      permutation.shuffle();
    end

    // traffic
    for (int s = 0; s < N; s++) begin
      for (int d = 0; d < N; d++) begin
        pending[s][d] = 0;
      end
      case (pattern)
        "shift":       pending[s][(s + 1) % N] = 100000;
        "identity":    pending[s][s] = 100000;
        "random_perm": pending[s][permutation[s]] = 100000;
        "hotspot":     pending[s][3] = 100000;
        "all":         for (int d = 0; d < N; d++) pending[s][d] = 100000;
        "random":      for (int d = 0; d < N; d++) pending[s][d] = $urandom_range(0, 40);
        default:       $fatal(1, "unknown pattern %s", pattern);
      endcase
      for (int d = 0; d < N; d++) begin
        visible[s][d] = pending[s][d];
      end
    end

    // egress buffers report their capacity after reset, as a port does when ready rises
    for (int d = 0; d < N; d++) begin
      for (int c = 0; c < EGRESS_LINES; c++) begin
        credit_due[d].push_back(c);
      end
      outstanding[d] = EGRESS_LINES;
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    wait (edge_count == warmup);
    in_window = 1'b1;
    wait (edge_count == warmup + run_cycles);
    in_window = 1'b0;
    repeat (100) @(posedge clk);

    total_window = 0;
    worst_cycles = 0.0;
    for (int d = 0; d < N; d++) begin
      real cycles;
      total_window += lines_window[d];
      if (lines_window[d] > 0) begin
        cycles = real'(run_cycles) / real'(lines_window[d]);
        if (pattern != "hotspot" && pattern != "random" && cycles > worst_cycles) begin
          worst_cycles = cycles;
        end
      end
      $display("sink %0d: %0d lines in window, %0d in total, at most %0d lines granted and not credited",
               d, lines_window[d], lines_in[d], max_outstanding[d]);
      if (max_outstanding[d] > EGRESS_LINES) begin
        fail($sformatf("sink %0d credit count went past the egress buffer", d));
      end
    end
    if (pattern == "random") begin
      int expected;
      int moved;
      expected = 0;
      moved = 0;
      for (int s = 0; s < N; s++) begin
        for (int d = 0; d < N; d++) begin
          expected += visible[s][d] + sent_seq[s][d];
        end
      end
      for (int d = 0; d < N; d++) begin
        moved += lines_in[d];
      end
      if (moved != grants || pending.sum() with (item.sum()) != 0) begin
        fail($sformatf("random traffic left lines behind: %0d moved of %0d", moved, expected));
      end
    end
    if (line_events != grants) begin
      fail($sformatf("line events %0d, grants %0d", line_events, grants));
    end
    $display("pattern %s req_delay %0d credit_delay %0d credit_spacing %0d", pattern, req_delay, credit_delay, credit_spacing);
    $display("grants %0d, lines in window %0d over %0d cycles", grants, total_window, run_cycles);
    $display("grant register to first xout beat: %0d to %0d cycles", latency_min, latency_max);
    if (pattern == "hotspot") begin
      $display("hotspot line_cycles %.2f", real'(run_cycles) / real'(lines_window[3]));
      for (int s = 0; s < N; s++) begin
        if (lines_from[s] < lines_window[3] / N - 1 || lines_from[s] > lines_window[3] / N + 1) begin
          fail($sformatf("hotspot share of source %0d is %0d lines", s, lines_from[s]));
        end
      end
    end else if (pattern == "random") begin
      $display("random traffic: %0d lines moved", total_window);
    end else begin
      $display("line_cycles %.2f", worst_cycles);
      if (credit_spacing == 0 && worst_cycles > 8.0) begin
        fail("line_cycles above 8.0");
      end
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
