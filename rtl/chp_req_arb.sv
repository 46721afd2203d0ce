module chp_req_arb
  import chp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // offers from the partitions
  input  logic [NUM_PORTS-1:0]               req_valid,
  input  logic [NUM_PORTS-1:0][OPC_W-1:0]    req_opcode,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]    req_tag,
  input  logic [NUM_PORTS-1:0][ADDR_W-1:0]   req_addr,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0]   req_slot,
  output logic [NUM_PORTS-1:0]               req_credit,

  // serializer input register
  output logic                               arb_valid,
  output logic [OPC_W-1:0]                   arb_opcode,
  output logic [TAG_W-1:0]                   arb_tag,
  output logic [ADDR_W-1:0]                  arb_addr,
  output logic [PORT_W-1:0]                  arb_port,
  output logic [SLOT_W-1:0]                  arb_slot,
  input  logic                               arb_hold
);

  assign req_credit = '0;
  assign arb_valid = 1'b0;
  assign arb_opcode = '0;
  assign arb_tag = '0;
  assign arb_addr = '0;
  assign arb_port = '0;
  assign arb_slot = '0;

endmodule
