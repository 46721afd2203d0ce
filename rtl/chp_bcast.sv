module chp_bcast
  import chp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // broadcast register of the serializer
  input  logic                               bc_valid,
  input  logic [TXN_W-1:0]                   bc_txn,
  input  logic [OPC_W-1:0]                   bc_opcode,
  input  logic [PORT_W-1:0]                  bc_port,
  input  logic [TAG_W-1:0]                   bc_tag,
  input  logic [ADDR_W-1:0]                  bc_addr,

  // FWD and FACK to the partitions
  output logic [NUM_PORTS-1:0]               fwd_valid,
  output logic [NUM_PORTS-1:0]               fwd_fack,
  output logic [NUM_PORTS-1:0][TXN_W-1:0]    fwd_txn,
  output logic [NUM_PORTS-1:0][OPC_W-1:0]    fwd_opcode,
  output logic [NUM_PORTS-1:0][PORT_W-1:0]   fwd_src_port,
  output logic [NUM_PORTS-1:0][TAG_W-1:0]    fwd_tag,
  output logic [NUM_PORTS-1:0][ADDR_W-1:0]   fwd_addr,

  // merge unit initialization
  output logic                               init_valid,
  output logic [TXN_W-1:0]                   init_txn,
  output logic [PORT_W-1:0]                  init_port
);

  // one register per port, placed at the port's crossbar edge
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic data_clk;
    logic [TXN_W-1:0] txn_r;
    logic [OPC_W-1:0] opcode_r;
    logic [PORT_W-1:0] src_port_r;
    logic [TAG_W-1:0] tag_r;
    logic [ADDR_W-1:0] addr_r;

    assign fwd_txn[p] = txn_r;
    assign fwd_opcode[p] = opcode_r;
    assign fwd_src_port[p] = src_port_r;
    assign fwd_tag[p] = tag_r;
    assign fwd_addr[p] = addr_r;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fwd_valid[p] <= 1'b0;
        fwd_fack[p] <= 1'b0;
      end else begin
        fwd_valid[p] <= bc_valid;
        fwd_fack[p] <= bc_valid & (bc_port == PORT_W'(p));
      end
    end

    chp_clock_gate u_gate (
      .clk      (clk),
      .enable   (~rst_n | bc_valid),
      .test_en  (test_mode),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        txn_r <= '0;
        opcode_r <= '0;
        src_port_r <= '0;
        tag_r <= '0;
        addr_r <= '0;
      end else begin
        txn_r <= bc_txn;
        opcode_r <= bc_opcode;
        src_port_r <= bc_port;
        tag_r <= bc_tag;
        addr_r <= bc_addr;
      end
    end
  end

  assign init_valid = bc_valid;
  assign init_txn = bc_txn;
  assign init_port = bc_port;

endmodule
