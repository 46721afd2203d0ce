module chp_csr
  import chp_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // handshake with the register port in the ahb_clk domain
  input  logic                                     hs_req,
  input  logic [11:2]                              hs_addr,
  input  logic                                     hs_write,
  input  logic [31:0]                              hs_wdata,
  output logic                                     hs_ack,
  output logic [31:0]                              hs_rdata,
  output logic                                     hs_error,

  // partition errors
  input  logic [NUM_PORTS-1:0]                     sts_err_parity,
  input  logic [NUM_PORTS-1:0]                     sts_err_opcode,
  input  logic [NUM_PORTS-1:0]                     sts_err_idle,
  input  logic [NUM_PORTS-1:0][TXN_W-1:0]          sts_err_txn,

  // coherence events
  input  logic                                     ev_admitted,
  input  logic                                     ev_pended,
  input  logic [6:0]                               ev_occupancy,
  input  logic                                     ev_illegal,
  input  logic [TXN_W-1:0]                         ev_illegal_txn,
  input  logic [PORT_W-1:0]                        ev_illegal_port,
  input  logic [3:0]                               ev_lines,

  // settings
  output logic [4*NUM_PORTS-1:0]                   cfg_weight,
  output logic [3:0]                               cfg_limit,
  output logic                                     irq
);

  // Three ahb_clk periods (12 ns) in core cycles, rounded up. After a reset
  // the read data and error flag stay untouched this long, so that an
  // acknowledge caught by the ahb side just before the reset still reads
  // stable values.
  localparam int HOLD_CYCLES = 11;
  localparam int HOLD_W = 4;

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_EXEC,
    HS_ACK
  } hs_state_t;

  logic                       req_sync;
  hs_state_t                  hs_state;
  logic [HOLD_W-1:0]          hold_count;
  logic                       stale;
  logic [11:2]                access_addr;
  logic                       access_write;
  logic [31:0]                access_wdata;
  logic [31:0]                read_value;
  logic                       write_limit;
  logic                       write_weights;
  logic                       write_irq_enable;
  logic                       write_status;
  logic                       write_clear;

  logic [3:0]                 limit;
  logic [31:0]                weights;
  logic [3:0]                 irq_enable;
  logic [3:0]                 err_status;
  logic                       log_valid;
  logic [1:0]                 log_class;
  logic [PORT_W-1:0]          log_port;
  logic [TXN_W-1:0]           log_txn;
  logic [31:0]                count_requests;
  logic [31:0]                count_waiters;
  logic [31:0]                count_lines;
  logic [31:0]                count_errors;
  logic [6:0]                 occupancy;
  logic [6:0]                 occupancy_peak;

  logic [NUM_PORTS-1:0]            parity_event;
  logic [NUM_PORTS-1:0]            opcode_event;
  logic [NUM_PORTS-1:0]            idle_event;
  logic [NUM_PORTS-1:0][TXN_W-1:0] idle_txn;
  logic                            illegal_event;
  logic [TXN_W-1:0]                illegal_txn;
  logic [PORT_W-1:0]               illegal_port;
  logic                            admitted_event;
  logic                            pended_event;
  logic [3:0]                      line_events;
  logic [4:0]                      error_increment;

  logic [3:0]                 class_hit;
  logic [1:0]                 first_class;
  logic [PORT_W-1:0]          first_port;
  logic [TXN_W-1:0]           first_txn;
  logic [3:0]                 status_written;
  logic [3:0]                 status_next;
  logic [NUM_PORTS-1:0][1:0]       port_errors;
  logic [NUM_PORTS/2-1:0][2:0]     pair_errors;
  logic [NUM_PORTS/4-1:0][3:0]     quad_errors;
  logic [4:0]                      error_total;

  chp_sync2 u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hs_req),
    .q    (req_sync)
  );

  // handshake, core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hs_state <= HS_IDLE;
      hs_ack <= 1'b0;
      hold_count <= HOLD_W'(HOLD_CYCLES);
      stale <= 1'b1;
    end else begin
      if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
      end

      // the synchronizer reads 0 for two cycles after reset, so a low
      // request clears the stale mark only once it has settled
      if (!req_sync && hold_count <= HOLD_W'(HOLD_CYCLES - 2)) begin
        stale <= 1'b0;
      end

      case (hs_state)
        HS_IDLE: begin
          if (req_sync && hold_count == '0) begin
            if (stale) begin
              stale <= 1'b0;
              hs_ack <= 1'b1;
              hs_state <= HS_ACK;
            end else begin
              hs_state <= HS_EXEC;
            end
          end
        end
        HS_EXEC: begin
          hs_ack <= 1'b1;
          hs_state <= HS_ACK;
        end
        default: begin
          if (!req_sync) begin
            hs_ack <= 1'b0;
            hs_state <= HS_IDLE;
          end
        end
      endcase
    end
  end

  // Access registers have no reset. They are written only while the
  // synchronized request is high, when the ahb side holds its buses stable.
  always_ff @(posedge clk) begin
    if (rst_n && hs_state == HS_IDLE && req_sync && hold_count == '0 && !stale) begin
      access_addr <= hs_addr;
      access_write <= hs_write;
      access_wdata <= hs_wdata;
    end
  end

  // Read data and error flag have no reset and keep their values through a
  // core reset. A request still up from before the reset gets the error flag.
  always_ff @(posedge clk) begin
    if (rst_n && hs_state == HS_IDLE && req_sync && hold_count == '0 && stale) begin
      hs_rdata <= '0;
      hs_error <= 1'b1;
    end else if (rst_n && hs_state == HS_EXEC) begin
      hs_rdata <= access_write ? 32'h0 : read_value;
      hs_error <= 1'b0;
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case ({access_addr, 2'b00})
      REG_ID:           read_value = ID_VALUE;
      REG_LIMIT:        read_value = {28'h0, limit};
      REG_WEIGHTS:      read_value = weights;
      REG_IRQ_ENABLE:   read_value = {28'h0, irq_enable};
      REG_ERR_STATUS:   read_value = {28'h0, err_status};
      REG_ERR_LOG:      read_value = {log_valid, 20'h0, log_txn, log_port, log_class};
      REG_CNT_REQUESTS: read_value = count_requests;
      REG_CNT_WAITERS:  read_value = count_waiters;
      REG_CNT_LINES:    read_value = count_lines;
      REG_CNT_ERRORS:   read_value = count_errors;
      REG_OCCUPANCY:    read_value = {17'h0, occupancy_peak, 1'b0, occupancy};
      default:          read_value = '0;
    endcase
  end

  // write strobes
  always_comb begin
    logic executing;
    executing = hs_state == HS_EXEC && access_write;
    write_limit = executing && {access_addr, 2'b00} == REG_LIMIT;
    write_weights = executing && {access_addr, 2'b00} == REG_WEIGHTS;
    write_irq_enable = executing && {access_addr, 2'b00} == REG_IRQ_ENABLE;
    write_status = executing && {access_addr, 2'b00} == REG_ERR_STATUS;
    write_clear = executing && {access_addr, 2'b00} == REG_CLEAR && access_wdata[0];
  end

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= 4'h4;
      weights <= 32'h1111_1111;
      irq_enable <= 4'hF;
    end else begin
      if (write_limit) begin
        limit <= access_wdata[3:0];
      end
      if (write_weights) begin
        weights <= access_wdata;
      end
      if (write_irq_enable) begin
        irq_enable <= access_wdata[3:0];
      end
    end
  end

  assign cfg_weight = weights;
  assign cfg_limit = limit;

  // event input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_event <= '0;
      opcode_event <= '0;
      idle_event <= '0;
      idle_txn <= '0;
      illegal_event <= 1'b0;
      illegal_txn <= '0;
      illegal_port <= '0;
      admitted_event <= 1'b0;
      pended_event <= 1'b0;
      line_events <= '0;
      occupancy <= '0;
    end else begin
      parity_event <= sts_err_parity;
      opcode_event <= sts_err_opcode;
      idle_event <= sts_err_idle;
      idle_txn <= sts_err_txn;
      illegal_event <= ev_illegal;
      illegal_txn <= ev_illegal_txn;
      illegal_port <= ev_illegal_port;
      admitted_event <= ev_admitted;
      pended_event <= ev_pended;
      line_events <= ev_lines;
      occupancy <= ev_occupancy;
    end
  end

  // first error of the cycle: lowest class, then lowest port
  always_comb begin
    class_hit = {illegal_event, |idle_event, |opcode_event, |parity_event};
    first_class = ERR_PARITY;
    first_port = '0;
    first_txn = '0;
    if (class_hit[0]) begin
      for (int port = NUM_PORTS - 1; port >= 0; port--) begin
        if (parity_event[port]) begin
          first_port = PORT_W'(port);
        end
      end
    end else if (class_hit[1]) begin
      first_class = ERR_OPCODE;
      for (int port = NUM_PORTS - 1; port >= 0; port--) begin
        if (opcode_event[port]) begin
          first_port = PORT_W'(port);
        end
      end
    end else if (class_hit[2]) begin
      first_class = ERR_IDLE_RSP;
      for (int port = NUM_PORTS - 1; port >= 0; port--) begin
        if (idle_event[port]) begin
          first_port = PORT_W'(port);
          first_txn = idle_txn[port];
        end
      end
    end else begin
      first_class = ERR_ILLEGAL;
      first_port = illegal_port;
      first_txn = illegal_txn;
    end
  end

  // A clearing write is applied before the errors of its own cycle, so an
  // error that meets the write that empties ERR_STATUS is logged as first.
  always_comb begin
    status_written = write_status ? err_status & ~access_wdata[3:0] : err_status;
    status_next = status_written | class_hit;
  end

  // error status and log
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_status <= '0;
      log_valid <= 1'b0;
      log_class <= '0;
      log_port <= '0;
      log_txn <= '0;
    end else begin
      err_status <= status_next;
      if (status_written == '0 && class_hit != '0) begin
        log_valid <= 1'b1;
        log_class <= first_class;
        log_port <= first_port;
        log_txn <= first_txn;
      end else if (status_next == '0) begin
        log_valid <= 1'b0;
        log_class <= '0;
        log_port <= '0;
        log_txn <= '0;
      end
    end
  end

  // errors of one cycle as an adder tree, added to the counter one cycle later
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      port_errors[port] = {1'b0, parity_event[port]} + {1'b0, opcode_event[port]} + {1'b0, idle_event[port]};
    end
    for (int pair = 0; pair < NUM_PORTS / 2; pair++) begin
      pair_errors[pair] = {1'b0, port_errors[2*pair]} + {1'b0, port_errors[2*pair+1]};
    end
    for (int quad = 0; quad < NUM_PORTS / 4; quad++) begin
      quad_errors[quad] = {1'b0, pair_errors[2*quad]} + {1'b0, pair_errors[2*quad+1]};
    end
    error_total = {1'b0, quad_errors[0]} + {1'b0, quad_errors[1]} + {4'h0, illegal_event};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_increment <= '0;
    end else begin
      error_increment <= error_total;
    end
  end

  // counters and peak occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_requests <= '0;
      count_waiters <= '0;
      count_lines <= '0;
      count_errors <= '0;
      occupancy_peak <= '0;
    end else if (write_clear) begin
      count_requests <= '0;
      count_waiters <= '0;
      count_lines <= '0;
      count_errors <= '0;
      occupancy_peak <= '0;
    end else begin
      count_requests <= count_requests + {31'h0, admitted_event};
      count_waiters <= count_waiters + {31'h0, pended_event};
      count_lines <= count_lines + {28'h0, line_events};
      count_errors <= count_errors + {27'h0, error_increment};
      if (occupancy > occupancy_peak) begin
        occupancy_peak <= occupancy;
      end
    end
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(err_status & irq_enable);
    end
  end

endmodule
