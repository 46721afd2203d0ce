module chp_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // low as soon as ahb_rst_n falls, and released two edges before rst_n
  input  logic        rst_early_n,

  // core reset as seen in this domain, low while the core is in reset
  input  logic        core_ready,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:2] haddr,
  input  logic [1:1]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // handshake with the register file in the core_clk domain
  output logic        hs_req,
  output logic [11:2] hs_addr,
  output logic        hs_write,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic        hs_error
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_REQ,
    BUS_ERROR
  } bus_state_t;

  // After its own reset the acknowledge synchronizer needs two cycles before
  // it shows the real level, and the core may still answer the request that
  // the reset dropped. No new request is raised before then.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  bus_state_t  bus_state;
  logic        ready_out;
  logic        ack_sync;
  logic [1:0]  settle_count;
  logic        size_error;
  logic        accept;

  chp_sync2 u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hs_ack),
    .q    (ack_sync)
  );

  assign accept = bus_state == BUS_IDLE && hsel && htrans[1] && hready;

  // settle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  // bus state and response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
      hresp <= 1'b0;
      hrdata <= '0;
      size_error <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          hresp <= 1'b0;
          if (accept) begin
            size_error <= hsize != 3'd2;
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (size_error || !core_ready) begin
            hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (settle_count == '0 && !ack_sync) begin
            bus_state <= BUS_REQ;
          end
        end
        BUS_REQ: begin
          if (!core_ready) begin
            hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (ack_sync) begin
            if (hs_error) begin
              hresp <= 1'b1;
              bus_state <= BUS_ERROR;
            end else begin
              hrdata <= hs_rdata;
              bus_state <= BUS_IDLE;
            end
          end
        end
        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // Ready and request take their reset values as soon as ahb_rst_n falls,
  // because the state machine takes the reset only on the third edge.
  // hreadyout must be high throughout the reset, and a request raised in
  // between would carry write data that the master no longer drives.
  always_ff @(posedge clk or negedge rst_early_n) begin
    if (!rst_early_n) begin
      ready_out <= 1'b1;
      hs_req <= 1'b0;
    end else if (!rst_n) begin
      ready_out <= 1'b1;
      hs_req <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (accept) begin
            ready_out <= 1'b0;
          end
        end
        BUS_WAIT: begin
          if (!size_error && core_ready && settle_count == '0 && !ack_sync) begin
            hs_req <= 1'b1;
          end
        end
        BUS_REQ: begin
          if (!core_ready || ack_sync) begin
            hs_req <= 1'b0;
          end
          if (core_ready && ack_sync && !hs_error) begin
            ready_out <= 1'b1;
          end
        end
        default: begin
          ready_out <= 1'b1;
        end
      endcase
    end
  end

  assign hreadyout = ready_out;

  // Address and write data have no reset. The core side may be capturing
  // them when this domain is reset, so they must not change then.
  always_ff @(posedge clk) begin
    if (rst_n && accept) begin
      hs_addr <= haddr;
      hs_write <= hwrite;
    end
    if (rst_n && bus_state == BUS_WAIT) begin
      hs_wdata <= hwdata;
    end
  end

endmodule
