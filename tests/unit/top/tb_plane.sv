`timescale 1ps/1ps

module tb_plane;
  import chp_pkg::*;

  localparam int N = NUM_PORTS;
  localparam int CORE_HALF = 588;
  localparam int AHB_HALF = 2000;

  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(AHB_HALF) ahb_clk = ~ahb_clk;

  // link ports, indexed by port
  logic                 lnk_rx_req_valid [N];
  logic [REQ_W-1:0]     lnk_rx_req_data [N];
  logic                 lnk_rx_req_credit [N];
  logic                 lnk_rx_rsp_valid [N];
  logic [RSP_W-1:0]     lnk_rx_rsp_data [N];
  logic                 lnk_rx_rsp_credit [N];
  logic                 lnk_rx_dat_valid [N];
  logic [DAT_W-1:0]     lnk_rx_dat_data [N];
  logic [CTL_W-1:0]     lnk_rx_dat_ctl [N];
  logic                 lnk_rx_dat_credit [N];
  logic                 lnk_tx_req_valid [N];
  logic [REQ_W-1:0]     lnk_tx_req_data [N];
  logic                 lnk_tx_req_credit [N];
  logic                 lnk_tx_rsp_valid [N];
  logic [RSP_W-1:0]     lnk_tx_rsp_data [N];
  logic                 lnk_tx_rsp_credit [N];
  logic                 lnk_tx_dat_valid [N];
  logic [DAT_W-1:0]     lnk_tx_dat_data [N];
  logic [CTL_W-1:0]     lnk_tx_dat_ctl [N];
  logic                 lnk_tx_dat_credit [N];
  logic                 lnk_ready [N];

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [PLANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [PLANE_SCAN_CHAINS-1:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  chp_plane u_plane (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lnk0_rx_req_valid (lnk_rx_req_valid[0]),
    .lnk0_rx_req_data  (lnk_rx_req_data[0]),
    .lnk0_rx_req_credit(lnk_rx_req_credit[0]),
    .lnk0_rx_rsp_valid (lnk_rx_rsp_valid[0]),
    .lnk0_rx_rsp_data  (lnk_rx_rsp_data[0]),
    .lnk0_rx_rsp_credit(lnk_rx_rsp_credit[0]),
    .lnk0_rx_dat_valid (lnk_rx_dat_valid[0]),
    .lnk0_rx_dat_data  (lnk_rx_dat_data[0]),
    .lnk0_rx_dat_ctl   (lnk_rx_dat_ctl[0]),
    .lnk0_rx_dat_credit(lnk_rx_dat_credit[0]),
    .lnk0_tx_req_valid (lnk_tx_req_valid[0]),
    .lnk0_tx_req_data  (lnk_tx_req_data[0]),
    .lnk0_tx_req_credit(lnk_tx_req_credit[0]),
    .lnk0_tx_rsp_valid (lnk_tx_rsp_valid[0]),
    .lnk0_tx_rsp_data  (lnk_tx_rsp_data[0]),
    .lnk0_tx_rsp_credit(lnk_tx_rsp_credit[0]),
    .lnk0_tx_dat_valid (lnk_tx_dat_valid[0]),
    .lnk0_tx_dat_data  (lnk_tx_dat_data[0]),
    .lnk0_tx_dat_ctl   (lnk_tx_dat_ctl[0]),
    .lnk0_tx_dat_credit(lnk_tx_dat_credit[0]),
    .lnk0_ready        (lnk_ready[0]),
    .lnk1_rx_req_valid (lnk_rx_req_valid[1]),
    .lnk1_rx_req_data  (lnk_rx_req_data[1]),
    .lnk1_rx_req_credit(lnk_rx_req_credit[1]),
    .lnk1_rx_rsp_valid (lnk_rx_rsp_valid[1]),
    .lnk1_rx_rsp_data  (lnk_rx_rsp_data[1]),
    .lnk1_rx_rsp_credit(lnk_rx_rsp_credit[1]),
    .lnk1_rx_dat_valid (lnk_rx_dat_valid[1]),
    .lnk1_rx_dat_data  (lnk_rx_dat_data[1]),
    .lnk1_rx_dat_ctl   (lnk_rx_dat_ctl[1]),
    .lnk1_rx_dat_credit(lnk_rx_dat_credit[1]),
    .lnk1_tx_req_valid (lnk_tx_req_valid[1]),
    .lnk1_tx_req_data  (lnk_tx_req_data[1]),
    .lnk1_tx_req_credit(lnk_tx_req_credit[1]),
    .lnk1_tx_rsp_valid (lnk_tx_rsp_valid[1]),
    .lnk1_tx_rsp_data  (lnk_tx_rsp_data[1]),
    .lnk1_tx_rsp_credit(lnk_tx_rsp_credit[1]),
    .lnk1_tx_dat_valid (lnk_tx_dat_valid[1]),
    .lnk1_tx_dat_data  (lnk_tx_dat_data[1]),
    .lnk1_tx_dat_ctl   (lnk_tx_dat_ctl[1]),
    .lnk1_tx_dat_credit(lnk_tx_dat_credit[1]),
    .lnk1_ready        (lnk_ready[1]),
    .lnk2_rx_req_valid (lnk_rx_req_valid[2]),
    .lnk2_rx_req_data  (lnk_rx_req_data[2]),
    .lnk2_rx_req_credit(lnk_rx_req_credit[2]),
    .lnk2_rx_rsp_valid (lnk_rx_rsp_valid[2]),
    .lnk2_rx_rsp_data  (lnk_rx_rsp_data[2]),
    .lnk2_rx_rsp_credit(lnk_rx_rsp_credit[2]),
    .lnk2_rx_dat_valid (lnk_rx_dat_valid[2]),
    .lnk2_rx_dat_data  (lnk_rx_dat_data[2]),
    .lnk2_rx_dat_ctl   (lnk_rx_dat_ctl[2]),
    .lnk2_rx_dat_credit(lnk_rx_dat_credit[2]),
    .lnk2_tx_req_valid (lnk_tx_req_valid[2]),
    .lnk2_tx_req_data  (lnk_tx_req_data[2]),
    .lnk2_tx_req_credit(lnk_tx_req_credit[2]),
    .lnk2_tx_rsp_valid (lnk_tx_rsp_valid[2]),
    .lnk2_tx_rsp_data  (lnk_tx_rsp_data[2]),
    .lnk2_tx_rsp_credit(lnk_tx_rsp_credit[2]),
    .lnk2_tx_dat_valid (lnk_tx_dat_valid[2]),
    .lnk2_tx_dat_data  (lnk_tx_dat_data[2]),
    .lnk2_tx_dat_ctl   (lnk_tx_dat_ctl[2]),
    .lnk2_tx_dat_credit(lnk_tx_dat_credit[2]),
    .lnk2_ready        (lnk_ready[2]),
    .lnk3_rx_req_valid (lnk_rx_req_valid[3]),
    .lnk3_rx_req_data  (lnk_rx_req_data[3]),
    .lnk3_rx_req_credit(lnk_rx_req_credit[3]),
    .lnk3_rx_rsp_valid (lnk_rx_rsp_valid[3]),
    .lnk3_rx_rsp_data  (lnk_rx_rsp_data[3]),
    .lnk3_rx_rsp_credit(lnk_rx_rsp_credit[3]),
    .lnk3_rx_dat_valid (lnk_rx_dat_valid[3]),
    .lnk3_rx_dat_data  (lnk_rx_dat_data[3]),
    .lnk3_rx_dat_ctl   (lnk_rx_dat_ctl[3]),
    .lnk3_rx_dat_credit(lnk_rx_dat_credit[3]),
    .lnk3_tx_req_valid (lnk_tx_req_valid[3]),
    .lnk3_tx_req_data  (lnk_tx_req_data[3]),
    .lnk3_tx_req_credit(lnk_tx_req_credit[3]),
    .lnk3_tx_rsp_valid (lnk_tx_rsp_valid[3]),
    .lnk3_tx_rsp_data  (lnk_tx_rsp_data[3]),
    .lnk3_tx_rsp_credit(lnk_tx_rsp_credit[3]),
    .lnk3_tx_dat_valid (lnk_tx_dat_valid[3]),
    .lnk3_tx_dat_data  (lnk_tx_dat_data[3]),
    .lnk3_tx_dat_ctl   (lnk_tx_dat_ctl[3]),
    .lnk3_tx_dat_credit(lnk_tx_dat_credit[3]),
    .lnk3_ready        (lnk_ready[3]),
    .lnk4_rx_req_valid (lnk_rx_req_valid[4]),
    .lnk4_rx_req_data  (lnk_rx_req_data[4]),
    .lnk4_rx_req_credit(lnk_rx_req_credit[4]),
    .lnk4_rx_rsp_valid (lnk_rx_rsp_valid[4]),
    .lnk4_rx_rsp_data  (lnk_rx_rsp_data[4]),
    .lnk4_rx_rsp_credit(lnk_rx_rsp_credit[4]),
    .lnk4_rx_dat_valid (lnk_rx_dat_valid[4]),
    .lnk4_rx_dat_data  (lnk_rx_dat_data[4]),
    .lnk4_rx_dat_ctl   (lnk_rx_dat_ctl[4]),
    .lnk4_rx_dat_credit(lnk_rx_dat_credit[4]),
    .lnk4_tx_req_valid (lnk_tx_req_valid[4]),
    .lnk4_tx_req_data  (lnk_tx_req_data[4]),
    .lnk4_tx_req_credit(lnk_tx_req_credit[4]),
    .lnk4_tx_rsp_valid (lnk_tx_rsp_valid[4]),
    .lnk4_tx_rsp_data  (lnk_tx_rsp_data[4]),
    .lnk4_tx_rsp_credit(lnk_tx_rsp_credit[4]),
    .lnk4_tx_dat_valid (lnk_tx_dat_valid[4]),
    .lnk4_tx_dat_data  (lnk_tx_dat_data[4]),
    .lnk4_tx_dat_ctl   (lnk_tx_dat_ctl[4]),
    .lnk4_tx_dat_credit(lnk_tx_dat_credit[4]),
    .lnk4_ready        (lnk_ready[4]),
    .lnk5_rx_req_valid (lnk_rx_req_valid[5]),
    .lnk5_rx_req_data  (lnk_rx_req_data[5]),
    .lnk5_rx_req_credit(lnk_rx_req_credit[5]),
    .lnk5_rx_rsp_valid (lnk_rx_rsp_valid[5]),
    .lnk5_rx_rsp_data  (lnk_rx_rsp_data[5]),
    .lnk5_rx_rsp_credit(lnk_rx_rsp_credit[5]),
    .lnk5_rx_dat_valid (lnk_rx_dat_valid[5]),
    .lnk5_rx_dat_data  (lnk_rx_dat_data[5]),
    .lnk5_rx_dat_ctl   (lnk_rx_dat_ctl[5]),
    .lnk5_rx_dat_credit(lnk_rx_dat_credit[5]),
    .lnk5_tx_req_valid (lnk_tx_req_valid[5]),
    .lnk5_tx_req_data  (lnk_tx_req_data[5]),
    .lnk5_tx_req_credit(lnk_tx_req_credit[5]),
    .lnk5_tx_rsp_valid (lnk_tx_rsp_valid[5]),
    .lnk5_tx_rsp_data  (lnk_tx_rsp_data[5]),
    .lnk5_tx_rsp_credit(lnk_tx_rsp_credit[5]),
    .lnk5_tx_dat_valid (lnk_tx_dat_valid[5]),
    .lnk5_tx_dat_data  (lnk_tx_dat_data[5]),
    .lnk5_tx_dat_ctl   (lnk_tx_dat_ctl[5]),
    .lnk5_tx_dat_credit(lnk_tx_dat_credit[5]),
    .lnk5_ready        (lnk_ready[5]),
    .lnk6_rx_req_valid (lnk_rx_req_valid[6]),
    .lnk6_rx_req_data  (lnk_rx_req_data[6]),
    .lnk6_rx_req_credit(lnk_rx_req_credit[6]),
    .lnk6_rx_rsp_valid (lnk_rx_rsp_valid[6]),
    .lnk6_rx_rsp_data  (lnk_rx_rsp_data[6]),
    .lnk6_rx_rsp_credit(lnk_rx_rsp_credit[6]),
    .lnk6_rx_dat_valid (lnk_rx_dat_valid[6]),
    .lnk6_rx_dat_data  (lnk_rx_dat_data[6]),
    .lnk6_rx_dat_ctl   (lnk_rx_dat_ctl[6]),
    .lnk6_rx_dat_credit(lnk_rx_dat_credit[6]),
    .lnk6_tx_req_valid (lnk_tx_req_valid[6]),
    .lnk6_tx_req_data  (lnk_tx_req_data[6]),
    .lnk6_tx_req_credit(lnk_tx_req_credit[6]),
    .lnk6_tx_rsp_valid (lnk_tx_rsp_valid[6]),
    .lnk6_tx_rsp_data  (lnk_tx_rsp_data[6]),
    .lnk6_tx_rsp_credit(lnk_tx_rsp_credit[6]),
    .lnk6_tx_dat_valid (lnk_tx_dat_valid[6]),
    .lnk6_tx_dat_data  (lnk_tx_dat_data[6]),
    .lnk6_tx_dat_ctl   (lnk_tx_dat_ctl[6]),
    .lnk6_tx_dat_credit(lnk_tx_dat_credit[6]),
    .lnk6_ready        (lnk_ready[6]),
    .lnk7_rx_req_valid (lnk_rx_req_valid[7]),
    .lnk7_rx_req_data  (lnk_rx_req_data[7]),
    .lnk7_rx_req_credit(lnk_rx_req_credit[7]),
    .lnk7_rx_rsp_valid (lnk_rx_rsp_valid[7]),
    .lnk7_rx_rsp_data  (lnk_rx_rsp_data[7]),
    .lnk7_rx_rsp_credit(lnk_rx_rsp_credit[7]),
    .lnk7_rx_dat_valid (lnk_rx_dat_valid[7]),
    .lnk7_rx_dat_data  (lnk_rx_dat_data[7]),
    .lnk7_rx_dat_ctl   (lnk_rx_dat_ctl[7]),
    .lnk7_rx_dat_credit(lnk_rx_dat_credit[7]),
    .lnk7_tx_req_valid (lnk_tx_req_valid[7]),
    .lnk7_tx_req_data  (lnk_tx_req_data[7]),
    .lnk7_tx_req_credit(lnk_tx_req_credit[7]),
    .lnk7_tx_rsp_valid (lnk_tx_rsp_valid[7]),
    .lnk7_tx_rsp_data  (lnk_tx_rsp_data[7]),
    .lnk7_tx_rsp_credit(lnk_tx_rsp_credit[7]),
    .lnk7_tx_dat_valid (lnk_tx_dat_valid[7]),
    .lnk7_tx_dat_data  (lnk_tx_dat_data[7]),
    .lnk7_tx_dat_ctl   (lnk_tx_dat_ctl[7]),
    .lnk7_tx_dat_credit(lnk_tx_dat_credit[7]),
    .lnk7_ready        (lnk_ready[7]),
    .ahb_clk           (ahb_clk),
    .ahb_rst_n         (ahb_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .irq               (irq),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  int errors = 0;
  int edge_count = 0;
  bit in_window = 1'b0;
  int window_cycles = 2000;

  task automatic fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t ps: %s", $time, text);
    end
  endtask

  function automatic logic [DAT_W-1:0] beat_data(int source, int seq, int beat);
    logic [BEAT_W-1:0] data;
    logic [DAT_W-1:0] result;
    data = {8'(source), 8'(beat), 16'(seq), 32'hC0DE_0000 | 32'(source * 4096 + seq * 8 + beat)};
    result = {8'h00, data};
    for (int i = 0; i < 8; i++) begin
      result[BEAT_W + i] = ^data[8 * i +: 8];
    end
    return result;
  endfunction

  // sockets: every port streams lines to the next port, on data credit, and
  // grants transmit credits back as fast as beats arrive
  int rx_credits [N];
  int tx_dat_owed [N];
  int tx_req_owed [N];
  int tx_rsp_owed [N];
  int send_beat [N];
  int send_seq [N];
  int lines_to_send = 1000000;
  int first_send_edge [N];
  int first_receive_edge [N];
  int half_beat [N][2];
  int half_source [N][2];
  int half_seq [N][2];
  int expect_critical [N][N];
  int expect_second [N][N];
  int halves_received [N];
  int halves_window [N];
  bit was_ready [N];

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    for (int k = 0; k < N; k++) begin
      // credits from the hub
      if (!lnk_ready[k]) begin
        rx_credits[k] = 0;
      end else if (lnk_rx_dat_credit[k]) begin
        rx_credits[k]++;
      end

      // credits to the hub: full capacity when ready rises, then one per message
      if (lnk_ready[k] && !was_ready[k]) begin
        tx_dat_owed[k] = 256;
        tx_req_owed[k] = 32;
        tx_rsp_owed[k] = 32;
      end
      was_ready[k] = lnk_ready[k];
      if (lnk_tx_dat_valid[k]) tx_dat_owed[k]++;
      if (lnk_tx_req_valid[k]) tx_req_owed[k]++;
      if (lnk_tx_rsp_valid[k]) tx_rsp_owed[k]++;
      lnk_tx_dat_credit[k] <= lnk_ready[k] && tx_dat_owed[k] > 0;
      lnk_tx_req_credit[k] <= lnk_ready[k] && tx_req_owed[k] > 0;
      lnk_tx_rsp_credit[k] <= lnk_ready[k] && tx_rsp_owed[k] > 0;
      if (lnk_ready[k] && tx_dat_owed[k] > 0) tx_dat_owed[k]--;
      if (lnk_ready[k] && tx_req_owed[k] > 0) tx_req_owed[k]--;
      if (lnk_ready[k] && tx_rsp_owed[k] > 0) tx_rsp_owed[k]--;

      // data lines to the next port
      if (send_beat[k] == 0 && lnk_ready[k] && rx_credits[k] >= 8 && send_seq[k] < lines_to_send && edge_count > 300) begin
        send_beat[k] = 1;
        if (first_send_edge[k] < 0) begin
          first_send_edge[k] = edge_count;
        end
      end
      if (send_beat[k] > 0) begin
        int beat;
        beat = send_beat[k] - 1;
        lnk_rx_dat_valid[k] <= 1'b1;
        lnk_rx_dat_data[k] <= beat_data(k, send_seq[k], beat);
        lnk_rx_dat_ctl[k] <= {1'b0, 2'(beat % 4), 1'(beat / 4), 8'(send_seq[k]), 1'b0, 3'((k + 1) % N)};
        rx_credits[k]--;
        send_beat[k]++;
        if (send_beat[k] == 9) begin
          send_beat[k] = 0;
          send_seq[k]++;
        end
      end else begin
        lnk_rx_dat_valid[k] <= 1'b0;
      end

      // data lines from the hub, checked half by half
      if (lnk_tx_dat_valid[k]) begin
        int half;
        int beat;
        int source;
        int seq;
        half = int'(lnk_tx_dat_ctl[k][12]);
        beat = int'(lnk_tx_dat_ctl[k][14:13]);
        source = int'(lnk_tx_dat_ctl[k][2:0]);
        if (first_receive_edge[k] < 0) begin
          first_receive_edge[k] = edge_count;
        end
        if (beat != half_beat[k][half]) begin
          fail($sformatf("port %0d half %0d beat %0d, expected %0d", k, half, beat, half_beat[k][half]));
        end
        if (beat == 0) begin
          half_source[k][half] = source;
          half_seq[k][half] = half ? expect_second[k][source] : expect_critical[k][source];
        end
        seq = half_seq[k][half];
        if (source != (k + N - 1) % N || source != half_source[k][half]) begin
          fail($sformatf("port %0d line from port %0d", k, source));
        end
        if (lnk_tx_dat_ctl[k][11:4] !== 8'(seq)) begin
          fail($sformatf("port %0d tag %h, expected %h", k, lnk_tx_dat_ctl[k][11:4], 8'(seq)));
        end
        if (lnk_tx_dat_data[k] !== beat_data(source, seq, half * 4 + beat)) begin
          fail($sformatf("port %0d data %h, expected %h", k, lnk_tx_dat_data[k], beat_data(source, seq, half * 4 + beat)));
        end
        half_beat[k][half] = (beat + 1) % 4;
        if (beat == 3) begin
          halves_received[k]++;
          if (in_window) begin
            halves_window[k]++;
          end
          if (half == 1) begin
            expect_second[k][source]++;
          end else begin
            expect_critical[k][source]++;
          end
        end
      end
    end
  end

  // register port, one transfer at a time
  task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    @(negedge ahb_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= write;
    #1;
    while (!ahb_hready) @(negedge ahb_clk);
    @(negedge ahb_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    while (!ahb_hreadyout) @(negedge ahb_clk);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error) @(negedge ahb_clk);
  endtask

  task automatic check_reg(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] value;
    bit error;
    ahb_transfer(1'b0, addr, '0, value, error);
    if (error || value !== expected) begin
      fail($sformatf("register %h read %h error %0d, expected %h", addr, value, error, expected));
    end
  endtask

  initial begin
    logic [31:0] value;
    bit error;
    int line_start;
    int lines_sent;
    real worst_cycles;
    for (int k = 0; k < N; k++) begin
      lnk_rx_req_valid[k] = 1'b0;
      lnk_rx_req_data[k] = '0;
      lnk_rx_rsp_valid[k] = 1'b0;
      lnk_rx_rsp_data[k] = '0;
      lnk_rx_dat_valid[k] = 1'b0;
      lnk_rx_dat_data[k] = '0;
      lnk_rx_dat_ctl[k] = '0;
      lnk_tx_req_credit[k] = 1'b0;
      lnk_tx_rsp_credit[k] = 1'b0;
      lnk_tx_dat_credit[k] = 1'b0;
      first_send_edge[k] = -1;
      first_receive_edge[k] = -1;
    end

    repeat (5) @(posedge ahb_clk);
    core_rst_n = 1'b1;
    ahb_rst_n = 1'b1;
    for (int k = 0; k < N; k++) begin
      wait (lnk_ready[k] === 1'b1);
    end
    $display("ready after %0d core cycles", edge_count);
    repeat (30) @(posedge ahb_clk);

    check_reg(REG_ID, ID_VALUE);
    check_reg(REG_LIMIT, 32'h4);
    ahb_transfer(1'b1, REG_WEIGHTS, 32'h1234_5678, value, error);
    check_reg(REG_WEIGHTS, 32'h1234_5678);
    ahb_transfer(1'b1, REG_WEIGHTS, 32'h1111_1111, value, error);

    wait (edge_count == 1000);
    in_window = 1'b1;
    wait (edge_count == 1000 + window_cycles);
    in_window = 1'b0;
    lines_to_send = 0;
    for (int k = 0; k < N; k++) begin
      lines_to_send = send_seq[k] > lines_to_send ? send_seq[k] : lines_to_send;
    end
    lines_to_send++;
    repeat (300) @(posedge core_clk);

    worst_cycles = 0.0;
    lines_sent = 0;
    for (int k = 0; k < N; k++) begin
      real cycles;
      cycles = 2.0 * real'(window_cycles) / real'(halves_window[k]);
      worst_cycles = cycles > worst_cycles ? cycles : worst_cycles;
      lines_sent += send_seq[k];
      if (halves_received[k] != 2 * send_seq[(k + N - 1) % N]) begin
        fail($sformatf("port %0d received %0d halves of %0d lines", k, halves_received[k], send_seq[(k + N - 1) % N]));
      end
    end
    $display("first line: rx beat at port 0 edge %0d, tx beat at port 1 edge %0d (%0d cycles)",
             first_send_edge[0], first_receive_edge[1], first_receive_edge[1] - first_send_edge[0]);
    $display("line_cycles %.2f with every port sending to the next", worst_cycles);
    if (worst_cycles > 8.0) begin
      fail("line_cycles above 8.0");
    end
    check_reg(REG_CNT_LINES, 32'(lines_sent));

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
