module chp_bcast
  import chp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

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

  assign fwd_valid = '0;
  assign fwd_fack = '0;
  assign fwd_txn = '0;
  assign fwd_opcode = '0;
  assign fwd_src_port = '0;
  assign fwd_tag = '0;
  assign fwd_addr = '0;
  assign init_valid = 1'b0;
  assign init_txn = '0;
  assign init_port = '0;

endmodule
