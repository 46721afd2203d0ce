`timescale 1ps/1ps

module tb_regs;
  import chp_pkg::*;

  localparam int CORE_HALF = 588;
  localparam int AHB_HALF = 2000;
  localparam int AHB_PERIOD = 2 * AHB_HALF;
  localparam int N = NUM_PORTS;

  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic [N-1:0]             sts_err_parity = '0;
  logic [N-1:0]             sts_err_opcode = '0;
  logic [N-1:0]             sts_err_idle = '0;
  logic [N-1:0][TXN_W-1:0]  sts_err_txn = '0;
  logic                     ev_admitted = 1'b0;
  logic                     ev_pended = 1'b0;
  logic [6:0]               ev_occupancy = '0;
  logic                     ev_illegal = 1'b0;
  logic [TXN_W-1:0]         ev_illegal_txn = '0;
  logic [PORT_W-1:0]        ev_illegal_port = '0;
  logic [3:0]               ev_lines = '0;
  logic [4*N-1:0]           cfg_weight;
  logic [3:0]               cfg_limit;
  logic                     irq;

  logic        core_rst_sync_n;
  logic        ahb_rst_sync_n;
  logic        core_ready_ahb;
  logic        top_rst_stage_n;
  logic        rst_n;
  logic        hs_req;
  logic [11:2] hs_addr;
  logic        hs_write;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        hs_error;

  // register path wired as in chp_plane
  chp_reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_async_n(core_rst_n),
    .test_mode  (1'b0),
    .rst_n      (core_rst_sync_n)
  );

  chp_reset_sync u_ahb_rst_sync (
    .clk        (ahb_clk),
    .rst_async_n(ahb_rst_n),
    .test_mode  (1'b0),
    .rst_n      (ahb_rst_sync_n)
  );

  chp_reset_sync u_core_rst_view (
    .clk        (ahb_clk),
    .rst_async_n(core_rst_n),
    .test_mode  (1'b0),
    .rst_n      (core_ready_ahb)
  );

  always_ff @(posedge core_clk) begin
    top_rst_stage_n <= core_rst_sync_n;
    rst_n <= top_rst_stage_n;
  end

  chp_ahb_slave u_ahb_slave (
    .clk       (ahb_clk),
    .rst_n     (ahb_rst_sync_n),
    .core_ready(core_ready_ahb),
    .hsel      (hsel),
    .haddr     (haddr[11:2]),
    .htrans    (htrans[1]),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .hs_req    (hs_req),
    .hs_addr   (hs_addr),
    .hs_write  (hs_write),
    .hs_wdata  (hs_wdata),
    .hs_ack    (hs_ack),
    .hs_rdata  (hs_rdata),
    .hs_error  (hs_error)
  );

  chp_csr u_csr (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .hs_req         (hs_req),
    .hs_addr        (hs_addr),
    .hs_write       (hs_write),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_rdata       (hs_rdata),
    .hs_error       (hs_error),
    .sts_err_parity (sts_err_parity),
    .sts_err_opcode (sts_err_opcode),
    .sts_err_idle   (sts_err_idle),
    .sts_err_txn    (sts_err_txn),
    .ev_admitted    (ev_admitted),
    .ev_pended      (ev_pended),
    .ev_occupancy   (ev_occupancy),
    .ev_illegal     (ev_illegal),
    .ev_illegal_txn (ev_illegal_txn),
    .ev_illegal_port(ev_illegal_port),
    .ev_lines       (ev_lines),
    .cfg_weight     (cfg_weight),
    .cfg_limit      (cfg_limit),
    .irq            (irq)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(AHB_HALF) ahb_clk = ~ahb_clk;

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0t ps: %s", $time, text);
    end
  endtask

  // Master: transfers are queued and run back to back, with the next address
  // phase in the last cycle of the previous data phase. It drives and samples
  // at the falling edge of ahb_clk.
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
  } transfer_t;

  typedef struct {
    bit          error;
    logic [31:0] rdata;
    longint      start_time;
    longint      end_time;
  } result_t;

  transfer_t queue [$];
  result_t   results [$];
  transfer_t data_transfer;
  transfer_t address_transfer;
  bit        data_busy = 1'b0;
  bit        address_busy = 1'b0;
  longint    data_start;
  bit        master_enable = 1'b1;
  bit        previous_first_error = 1'b0;
  int        stall_cycles = 0;
  bit        measure = 1'b0;
  longint    worst_access = 0;

  always @(negedge ahb_clk) begin
    // two-cycle error response
    if (previous_first_error && !(hreadyout && hresp)) begin
      fail("ERROR response not followed by its second cycle");
    end
    if (hreadyout && hresp && !previous_first_error) begin
      fail("second ERROR cycle without the first");
    end
    previous_first_error = !hreadyout && hresp;

    if (!master_enable || !ahb_rst_n) begin
      hsel <= 1'b0;
      htrans <= 2'b00;
      data_busy = 1'b0;
      address_busy = 1'b0;
    end else begin
      if (data_busy) begin
        hwdata <= data_transfer.wdata;
      end
      if (hreadyout && data_busy) begin
        result_t result;
        result.error = hresp;
        result.rdata = hrdata;
        result.start_time = data_start;
        result.end_time = $time + AHB_HALF;
        results.push_back(result);
        if (measure && result.end_time - result.start_time > worst_access) begin
          worst_access = result.end_time - result.start_time;
        end
        data_busy = 1'b0;
      end

      // a new address phase may be offered whenever no data phase of this
      // master is still waiting; it is held until hready is high
      if (!address_busy && !data_busy && queue.size() > 0) begin
        address_transfer = queue.pop_front();
        hsel <= 1'b1;
        htrans <= 2'b10;
        haddr <= address_transfer.addr;
        hwrite <= address_transfer.write;
        hsize <= address_transfer.size;
        address_busy = 1'b1;
      end else if (!address_busy) begin
        hsel <= 1'b0;
        htrans <= 2'b00;
      end
      if (address_busy && hreadyout) begin
        data_transfer = address_transfer;
        data_busy = 1'b1;
        data_start = $time + AHB_HALF;
        address_busy = 1'b0;
      end
    end
  end

  // a hung bus is an error
  always @(negedge ahb_clk) begin
    if (data_busy && !hreadyout) begin
      stall_cycles++;
      if (stall_cycles == 60) begin
        fail("hreadyout low for 60 cycles");
      end
    end else begin
      stall_cycles = 0;
    end
  end

  // the master is reset with the bus and drops what it was doing
  task automatic abandon();
    queue.delete();
    data_busy = 1'b0;
    address_busy = 1'b0;
    hsel <= 1'b0;
    htrans <= 2'b00;
  endtask

  function automatic transfer_t make(bit write, logic [11:0] addr, logic [31:0] wdata = '0, logic [2:0] size = 3'd2);
    transfer_t t;
    t.write = write;
    t.addr = addr;
    t.wdata = wdata;
    t.size = size;
    return t;
  endfunction

  task automatic wait_results(int count);
    int guard;
    guard = 0;
    while (results.size() < count && guard < 400) begin
      @(posedge ahb_clk);
      guard++;
    end
    if (results.size() < count) begin
      fail($sformatf("only %0d of %0d transfers completed", results.size(), count));
      while (results.size() < count) begin
        result_t dummy;
        dummy.error = 1'b1;
        dummy.rdata = 'x;
        results.push_back(dummy);
      end
    end
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0, logic [2:0] size = 3'd2);
    result_t result;
    results.delete();
    queue.push_back(make(1'b1, addr, data, size));
    wait_results(1);
    result = results.pop_front();
    if (result.error != expect_error) begin
      fail($sformatf("write %h size %0d: response %0d, expected %0d", addr, size, result.error, expect_error));
    end
  endtask

  task automatic check_reg(logic [11:0] addr, logic [31:0] expected, bit expect_error = 1'b0, logic [2:0] size = 3'd2);
    result_t result;
    results.delete();
    queue.push_back(make(1'b0, addr, '0, size));
    wait_results(1);
    result = results.pop_front();
    if (result.error != expect_error) begin
      fail($sformatf("read %h size %0d: response %0d, expected %0d", addr, size, result.error, expect_error));
    end else if (!expect_error && result.rdata !== expected) begin
      fail($sformatf("read %h: %h, expected %h", addr, result.rdata, expected));
    end
  endtask

  // one-cycle event pulses in the core domain
  task automatic pulse_errors(logic [N-1:0] parity, logic [N-1:0] opcode, logic [N-1:0] idle,
                              logic [TXN_W-1:0] idle_txn_base, bit illegal,
                              logic [TXN_W-1:0] illegal_txn, logic [PORT_W-1:0] illegal_port);
    @(posedge core_clk);
    sts_err_parity <= parity;
    sts_err_opcode <= opcode;
    sts_err_idle <= idle;
    for (int p = 0; p < N; p++) begin
      sts_err_txn[p] <= idle_txn_base + TXN_W'(p);
    end
    ev_illegal <= illegal;
    ev_illegal_txn <= illegal_txn;
    ev_illegal_port <= illegal_port;
    @(posedge core_clk);
    sts_err_parity <= '0;
    sts_err_opcode <= '0;
    sts_err_idle <= '0;
    ev_illegal <= 1'b0;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic pulse_counters(int admitted, int pended, int lines);
    int most;
    most = admitted > pended ? admitted : pended;
    most = lines > most ? lines : most;
    for (int i = 0; i < most; i++) begin
      @(posedge core_clk);
      ev_admitted <= i < admitted;
      ev_pended <= i < pended;
      ev_lines <= i < lines ? 4'(1 + i % 3) : 4'h0;
    end
    @(posedge core_clk);
    ev_admitted <= 1'b0;
    ev_pended <= 1'b0;
    ev_lines <= '0;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    repeat (4) @(posedge ahb_clk);
    #1300;
    core_rst_n = 1'b1;
    #2100;
    ahb_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    wait (core_ready_ahb === 1'b1);
    repeat (2) @(posedge ahb_clk);
  endtask

  // register map
  task automatic test_map();
    $display("-- register map");
    measure = 1'b1;
    check_reg(REG_ID, ID_VALUE);
    check_reg(REG_LIMIT, 32'h4);
    check_reg(REG_WEIGHTS, 32'h1111_1111);
    check_reg(REG_IRQ_ENABLE, 32'hF);
    check_reg(REG_ERR_STATUS, 32'h0);
    check_reg(REG_ERR_LOG, 32'h0);
    check_reg(REG_CNT_REQUESTS, 32'h0);
    check_reg(REG_CNT_WAITERS, 32'h0);
    check_reg(REG_CNT_LINES, 32'h0);
    check_reg(REG_CNT_ERRORS, 32'h0);
    check_reg(REG_OCCUPANCY, 32'h0);
    check_reg(REG_CLEAR, 32'h0);
    if (cfg_limit !== 4'h4 || cfg_weight !== 32'h1111_1111 || irq !== 1'b0) begin
      fail("settings outputs after reset");
    end

    write_reg(REG_LIMIT, 32'hFFFF_FFF9);
    check_reg(REG_LIMIT, 32'h9);
    write_reg(REG_WEIGHTS, 32'h8765_4321);
    check_reg(REG_WEIGHTS, 32'h8765_4321);
    write_reg(REG_IRQ_ENABLE, 32'h0000_0035);
    check_reg(REG_IRQ_ENABLE, 32'h5);
    repeat (4) @(posedge core_clk);
    if (cfg_limit !== 4'h9 || cfg_weight !== 32'h8765_4321) begin
      fail("settings outputs after writes");
    end

    // read-only and unmapped offsets
    write_reg(REG_ID, 32'h0);
    check_reg(REG_ID, ID_VALUE);
    write_reg(REG_CNT_LINES, 32'h55);
    check_reg(REG_CNT_LINES, 32'h0);
    write_reg(12'h018, 32'hFFFF_FFFF);
    check_reg(12'h018, 32'h0);
    write_reg(12'hFFC, 32'hFFFF_FFFF);
    check_reg(12'hFFC, 32'h0);
    check_reg(12'h038, 32'h0);

    // only word accesses
    write_reg(REG_LIMIT, 32'h2, 1'b1, 3'd0);
    write_reg(REG_LIMIT, 32'h2, 1'b1, 3'd1);
    write_reg(REG_LIMIT, 32'h2, 1'b1, 3'd3);
    check_reg(REG_LIMIT, 32'h0, 1'b1, 3'd0);
    check_reg(REG_LIMIT, 32'h0, 1'b1, 3'd1);
    check_reg(REG_LIMIT, 32'h9);

    write_reg(REG_LIMIT, 32'h4);
    write_reg(REG_WEIGHTS, 32'h1111_1111);
    write_reg(REG_IRQ_ENABLE, 32'hF);
    measure = 1'b0;
    $display("longest transfer, address phase to completion: %0d ahb_clk cycles", worst_access / AHB_PERIOD);
    if (worst_access > 10 * AHB_PERIOD) begin
      fail("a transfer took more than 10 cycles");
    end
  endtask

  // errors, log and interrupt
  task automatic test_errors();
    $display("-- error status, log and interrupt");

    // parity on ports 5 and 2, opcode on port 1, idle on 0 and 7: class 0, port 2 wins
    pulse_errors(8'b0010_0100, 8'b0000_0010, 8'b1000_0001, 6'd20, 1'b0, '0, '0);
    check_reg(REG_ERR_STATUS, 32'h7);
    check_reg(REG_ERR_LOG, {1'b1, 20'h0, 6'd0, 3'd2, 2'd0});
    check_reg(REG_CNT_ERRORS, 32'd5);
    repeat (3) @(posedge core_clk);
    if (irq !== 1'b1) begin
      fail("irq not raised");
    end

    // a later error does not replace the log
    pulse_errors('0, '0, '0, '0, 1'b1, 6'd33, 3'd6);
    check_reg(REG_ERR_STATUS, 32'hF);
    check_reg(REG_ERR_LOG, {1'b1, 20'h0, 6'd0, 3'd2, 2'd0});
    check_reg(REG_CNT_ERRORS, 32'd6);

    // partial clear keeps the log, full clear empties it
    write_reg(REG_ERR_STATUS, 32'h3);
    check_reg(REG_ERR_STATUS, 32'hC);
    check_reg(REG_ERR_LOG, {1'b1, 20'h0, 6'd0, 3'd2, 2'd0});
    write_reg(REG_ERR_STATUS, 32'hFFFF_FFFF);
    check_reg(REG_ERR_STATUS, 32'h0);
    check_reg(REG_ERR_LOG, 32'h0);
    repeat (3) @(posedge core_clk);
    if (irq !== 1'b0) begin
      fail("irq still raised after clear");
    end

    // idle response carries its number
    pulse_errors('0, '0, 8'b0100_1000, 6'd40, 1'b0, '0, '0);
    check_reg(REG_ERR_LOG, {1'b1, 20'h0, 6'd43, 3'd3, 2'd2});
    write_reg(REG_ERR_STATUS, 32'hF);

    // illegal alone
    pulse_errors('0, '0, '0, '0, 1'b1, 6'd17, 3'd5);
    check_reg(REG_ERR_LOG, {1'b1, 20'h0, 6'd17, 3'd5, 2'd3});
    check_reg(REG_ERR_STATUS, 32'h8);

    // enable mask
    write_reg(REG_IRQ_ENABLE, 32'h7);
    repeat (3) @(posedge core_clk);
    if (irq !== 1'b0) begin
      fail("masked class raised irq");
    end
    write_reg(REG_IRQ_ENABLE, 32'h8);
    repeat (3) @(posedge core_clk);
    if (irq !== 1'b1) begin
      fail("enabled class did not raise irq");
    end
    write_reg(REG_ERR_STATUS, 32'h8);
    write_reg(REG_IRQ_ENABLE, 32'hF);
    check_reg(REG_CNT_ERRORS, 32'd9);
  endtask

  // counters, occupancy and clear
  task automatic test_counters();
    $display("-- counters and occupancy");
    pulse_counters(13, 5, 21);
    check_reg(REG_CNT_REQUESTS, 32'd13);
    check_reg(REG_CNT_WAITERS, 32'd5);
    check_reg(REG_CNT_LINES, 32'd42);

    @(posedge core_clk);
    ev_occupancy <= 7'd12;
    repeat (3) @(posedge core_clk);
    ev_occupancy <= 7'd30;
    repeat (3) @(posedge core_clk);
    ev_occupancy <= 7'd7;
    repeat (5) @(posedge core_clk);
    check_reg(REG_OCCUPANCY, {17'h0, 7'd30, 1'b0, 7'd7});

    write_reg(REG_CLEAR, 32'h0);
    check_reg(REG_CNT_LINES, 32'd42);
    write_reg(REG_CLEAR, 32'h1);
    check_reg(REG_CNT_REQUESTS, 32'd0);
    check_reg(REG_CNT_WAITERS, 32'd0);
    check_reg(REG_CNT_LINES, 32'd0);
    check_reg(REG_CNT_ERRORS, 32'd0);
    check_reg(REG_OCCUPANCY, {17'h0, 7'd7, 1'b0, 7'd7});
    check_reg(REG_LIMIT, 32'h4);
    @(posedge core_clk);
    ev_occupancy <= 7'd0;
  endtask

  // Core reset pulses at every phase of a chain of four transfers. The
  // transfer in flight when the pulse starts must end within 8 ahb_clk
  // cycles, with ERROR unless it had already been answered, and the next one
  // must complete OKAY with the reset value. With the synchronized reset
  // forced off, the core's error acknowledge alone must end the transfer,
  // and a write in flight must leave no trace after the reset.
  longint worst_end = 0;
  int     hit_error = 0;
  int     hit_okay = 0;

  task automatic core_pulse_case(bit first_write, int offset, int width, bit view_missed);
    result_t chain [4];
    longint pulse_time;
    int hit;

    wait_core_ready();
    write_reg(REG_WEIGHTS, 32'h1111_1111);
    @(negedge ahb_clk);
    results.delete();
    if (first_write) begin
      queue.push_back(make(1'b1, REG_WEIGHTS, 32'hCAFE_F00D));
    end else begin
      queue.push_back(make(1'b0, REG_LIMIT));
    end
    queue.push_back(make(1'b0, REG_WEIGHTS));
    queue.push_back(make(1'b0, REG_LIMIT));
    queue.push_back(make(1'b0, REG_WEIGHTS));

    #(offset);
    pulse_time = $time;
    if (view_missed) begin
      force u_ahb_slave.core_ready = 1'b1;
    end
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
    wait_results(4);
    if (view_missed) begin
      repeat (40) @(posedge ahb_clk);
      release u_ahb_slave.core_ready;
    end

    for (int i = 0; i < 4; i++) begin
      chain[i] = results.pop_front();
    end

    // the transfer in flight at the pulse; when it was answered before the
    // reset was seen, the next one may still start inside the reset
    hit = -1;
    for (int i = 0; i < 4; i++) begin
      if (hit < 0 && chain[i].end_time > pulse_time) begin
        hit = i;
      end
    end
    if (hit >= 0 && hit < 3 && !chain[hit].error && chain[hit + 1].error) begin
      hit_okay++;
      if (!view_missed && chain[hit].end_time - pulse_time > 3 * AHB_PERIOD) begin
        fail($sformatf("offset %0d: transfer answered OKAY %0d ps after the pulse",
                       offset, chain[hit].end_time - pulse_time));
      end
      hit++;
    end
    if (hit < 0 || hit == 3) begin
      fail($sformatf("offset %0d: pulse missed the chain", offset));
      return;
    end

    if (chain[hit].end_time - pulse_time > worst_end) begin
      worst_end = chain[hit].end_time - pulse_time;
    end
    if (!view_missed && chain[hit].end_time - pulse_time > 8 * AHB_PERIOD) begin
      fail($sformatf("offset %0d width %0d: transfer ended %0d ps after the pulse",
                     offset, width, chain[hit].end_time - pulse_time));
    end
    if (chain[hit].error) begin
      hit_error++;
    end else begin
      hit_okay++;
      if (!view_missed && chain[hit].end_time - pulse_time > 3 * AHB_PERIOD) begin
        fail($sformatf("offset %0d: transfer answered OKAY %0d ps after the pulse",
                       offset, chain[hit].end_time - pulse_time));
      end
    end

    // every later transfer completes OKAY and sees the reset values
    for (int i = hit + 1; i < 4; i++) begin
      logic [31:0] expected;
      expected = (i == 2) ? 32'h4 : 32'h1111_1111;
      if (chain[i].error) begin
        fail($sformatf("offset %0d width %0d write %0d missed %0d: transfer %0d after the pulse got ERROR",
                       offset, width, first_write, view_missed, i));
      end else if (chain[i].rdata !== expected) begin
        fail($sformatf("offset %0d width %0d: transfer %0d read %h, expected %h",
                       offset, width, i, chain[i].rdata, expected));
      end
    end
  endtask

  task automatic test_core_resets(bit view_missed);
    int widths [4] = '{200, 1000, 2500, 3800};
    if (view_missed) begin
      $display("-- core reset pulses, with the ahb side blind to them");
    end else begin
      $display("-- core reset pulses");
    end
    worst_end = 0;
    hit_error = 0;
    hit_okay = 0;
    for (int w = 0; w < 4; w++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset < 40000; offset += 730) begin
          core_pulse_case(write[0], offset, widths[w], view_missed);
        end
      end
    end
    $display("transfers hit: %0d ERROR, %0d OKAY because answered before the reset was seen", hit_error, hit_okay);
    $display("worst end after the pulse: %0d ps (%.2f ahb_clk cycles)", worst_end, real'(worst_end) / real'(AHB_PERIOD));
  endtask

  // A long core reset: every transfer during it gets ERROR, and transfers
  // complete OKAY again once the synchronized reset has fallen.
  task automatic test_long_core_reset();
    result_t result;
    $display("-- long core reset");
    write_reg(REG_LIMIT, 32'h6);
    core_rst_n = 1'b0;
    repeat (6) @(posedge ahb_clk);
    for (int i = 0; i < 5; i++) begin
      check_reg(REG_LIMIT, 32'h0, 1'b1);
      write_reg(REG_LIMIT, 32'h2, 1'b1);
    end
    core_rst_n = 1'b1;
    wait_core_ready();
    check_reg(REG_LIMIT, 32'h4);
  endtask

  // AHB reset pulses at every phase: the core keeps its registers, the
  // interrupted write lands whole or not at all, and a transfer offered in
  // the first cycle after the reset pin rises completes OKAY. The pulses last
  // at least two ahb_clk cycles, so that the register port has lowered
  // hreadyout before the master starts again.
  task automatic test_ahb_resets();
    result_t result;
    logic [31:0] limit_value;
    longint rise_time;
    int taken_edge;
    int latest_edge;
    $display("-- ahb reset pulses");
    latest_edge = 0;
    write_reg(REG_WEIGHTS, 32'h2468_ACE0);
    for (int offset = 0; offset < 30000; offset += 610) begin
      write_reg(REG_LIMIT, 32'h3);
      @(negedge ahb_clk);
      results.delete();
      queue.push_back(make(1'b1, REG_LIMIT, 32'hC));
      queue.push_back(make(1'b0, REG_WEIGHTS));
      #(offset);
      ahb_rst_n = 1'b0;
      master_enable = 1'b0;
      abandon();
      case ((offset / 610) % 3)
        0: #8300;
        1: #17000;
        default: #30000;
      endcase
      ahb_rst_n = 1'b1;
      rise_time = $time;
      @(negedge ahb_clk);
      results.delete();
      master_enable = 1'b1;
      queue.push_back(make(1'b0, REG_WEIGHTS));
      wait_results(1);
      result = results.pop_front();
      if (result.error || result.rdata !== 32'h2468_ACE0) begin
        fail($sformatf("offset %0d: WEIGHTS %h error %0d after the ahb reset", offset, result.rdata, result.error));
      end
      taken_edge = int'((result.start_time - rise_time + AHB_PERIOD - 1) / AHB_PERIOD);
      if (taken_edge > latest_edge) begin
        latest_edge = taken_edge;
      end
      results.delete();
      queue.push_back(make(1'b0, REG_LIMIT));
      wait_results(1);
      result = results.pop_front();
      limit_value = result.rdata;
      if (result.error || (limit_value !== 32'h3 && limit_value !== 32'hC)) begin
        fail($sformatf("offset %0d: LIMIT %h after the interrupted write", offset, limit_value));
      end
    end
    $display("first transfer after ahb_rst_n rises taken on edge %0d or earlier", latest_edge);
    if (latest_edge > 5) begin
      fail("first transfer after the ahb reset taken after the fifth edge");
    end
    check_reg(REG_ID, ID_VALUE);
    write_reg(REG_LIMIT, 32'h4);
    write_reg(REG_WEIGHTS, 32'h1111_1111);
  endtask

  initial begin
    start_up();
    wait_core_ready();
    test_map();
    test_errors();
    test_counters();
    test_core_resets(1'b0);
    test_core_resets(1'b1);
    test_long_core_reset();
    test_ahb_resets();
    test_map();
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
