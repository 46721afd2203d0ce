module chp_serializer
  import chp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // request from the arbiter
  input  logic                               arb_valid,
  input  logic [OPC_W-1:0]                   arb_opcode,
  input  logic [TAG_W-1:0]                   arb_tag,
  input  logic [ADDR_W-1:0]                  arb_addr,
  input  logic [PORT_W-1:0]                  arb_port,
  input  logic [SLOT_W-1:0]                  arb_slot,
  output logic                               arb_hold,

  // completion from the merge unit
  input  logic                               comp_valid,
  input  logic [TXN_W-1:0]                   comp_txn,

  // commands to the partitions
  output logic [NUM_PORTS-1:0]               cmd_req_valid,
  output logic                               cmd_req_pend,
  output logic [SLOT_W-1:0]                  cmd_req_slot,
  output logic [NUM_PORTS-1:0]               cmd_link_valid,
  output logic [SLOT_W-1:0]                  cmd_link_slot,
  output logic [PORT_W-1:0]                  cmd_link_port,
  output logic [SLOT_W-1:0]                  cmd_link_next,
  output logic [NUM_PORTS-1:0]               cmd_wake_valid,
  output logic [SLOT_W-1:0]                  cmd_wake_slot,
  output logic [TXN_W-1:0]                   cmd_wake_txn,

  // woken requests from the partitions
  input  logic [NUM_PORTS-1:0]               wake_valid,
  input  logic [NUM_PORTS-1:0][TXN_W-1:0]    wake_txn,
  input  logic [NUM_PORTS-1:0][OPC_W-1:0]    wake_opcode,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]    wake_tag,
  input  logic [NUM_PORTS-1:0][ADDR_W-1:0]   wake_addr,
  input  logic [NUM_PORTS-1:0]               wake_next_valid,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]   wake_next_port,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0]   wake_next_slot,

  // broadcast register
  output logic                               bc_valid,
  output logic [TXN_W-1:0]                   bc_txn,
  output logic [OPC_W-1:0]                   bc_opcode,
  output logic [PORT_W-1:0]                  bc_port,
  output logic [TAG_W-1:0]                   bc_tag,
  output logic [ADDR_W-1:0]                  bc_addr,

  // events
  output logic                               ev_admitted,
  output logic                               ev_pended,
  output logic [6:0]                         ev_occupancy
);

  assign arb_hold = 1'b0;
  assign cmd_req_valid = '0;
  assign cmd_req_pend = 1'b0;
  assign cmd_req_slot = '0;
  assign cmd_link_valid = '0;
  assign cmd_link_slot = '0;
  assign cmd_link_port = '0;
  assign cmd_link_next = '0;
  assign cmd_wake_valid = '0;
  assign cmd_wake_slot = '0;
  assign cmd_wake_txn = '0;
  assign bc_valid = 1'b0;
  assign bc_txn = '0;
  assign bc_opcode = '0;
  assign bc_port = '0;
  assign bc_tag = '0;
  assign bc_addr = '0;
  assign ev_admitted = 1'b0;
  assign ev_pended = 1'b0;
  assign ev_occupancy = '0;

endmodule
