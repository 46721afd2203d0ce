module chp_merge
  import chp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // initialization from the broadcast
  input  logic                               init_valid,
  input  logic [TXN_W-1:0]                   init_txn,
  input  logic [PORT_W-1:0]                  init_port,

  // snoop responses from the partitions
  input  logic [NUM_PORTS-1:0]               srsp_valid,
  input  logic [NUM_PORTS-1:0][TXN_W-1:0]    srsp_txn,
  input  logic [NUM_PORTS-1:0][2:0]          srsp_state,
  input  logic [NUM_PORTS-1:0]               srsp_data,

  // merged response to the requester's partition
  output logic [NUM_PORTS-1:0]               mrsp_valid,
  output logic [TXN_W-1:0]                   mrsp_txn,
  output logic [2:0]                         mrsp_state,
  output logic [NUM_PORTS-1:0]               mrsp_data_ports,
  output logic                               mrsp_illegal,

  // completions from the partitions
  input  logic [NUM_PORTS-1:0]               done_valid,
  input  logic [NUM_PORTS-1:0][TXN_W-1:0]    done_txn,

  // completion to the serializer
  output logic                               comp_valid,
  output logic [TXN_W-1:0]                   comp_txn,

  // illegal combination event
  output logic                               ev_illegal,
  output logic [TXN_W-1:0]                   ev_illegal_txn,
  output logic [PORT_W-1:0]                  ev_illegal_port
);

  assign mrsp_valid = '0;
  assign mrsp_txn = '0;
  assign mrsp_state = '0;
  assign mrsp_data_ports = '0;
  assign mrsp_illegal = 1'b0;
  assign comp_valid = 1'b0;
  assign comp_txn = '0;
  assign ev_illegal = 1'b0;
  assign ev_illegal_txn = '0;
  assign ev_illegal_port = '0;

endmodule
