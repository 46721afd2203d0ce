package chp_pkg;

  // plane size
  localparam int NUM_PORTS = 8;
  localparam int PORT_W = 3;
  localparam int TABLE_DEPTH = 32;
  localparam int TXN_W = 6;

  // request fields
  localparam int ADDR_W = 40;
  localparam int TAG_W = 8;
  localparam int OPC_W = 2;
  localparam int SLOT_W = 6;
  localparam int STORE_SLOTS = 64;

  // link widths
  localparam int REQ_W = 64;
  localparam int RSP_W = 24;
  localparam int DAT_W = 72;
  localparam int BEAT_W = 64;
  localparam int CTL_W = 16;

  // receive capacities granted to the socket
  localparam int RX_REQ_CAPACITY = 16;
  localparam int RX_RSP_CAPACITY = 8;
  localparam int RX_DAT_CAPACITY = 256;

  // partition to top flow control
  localparam int TOP_REQ_CREDITS = 4;
  localparam int EGRESS_LINES = 32;
  localparam int XIN_LATENCY = 3;

  // scan
  localparam int PORT_SCAN_CHAINS = 4;
  localparam int PLANE_SCAN_CHAINS = 10;

  // link request opcodes
  localparam logic [3:0] LNK_OP_RDS = 4'h1;
  localparam logic [3:0] LNK_OP_RDO = 4'h2;
  localparam logic [3:0] LNK_OP_WB = 4'h3;

  // internal opcodes
  localparam logic [OPC_W-1:0] OP_RDS = 2'd1;
  localparam logic [OPC_W-1:0] OP_RDO = 2'd2;
  localparam logic [OPC_W-1:0] OP_WB = 2'd3;

  // snoop states
  localparam logic [2:0] ST_I = 3'd0;
  localparam logic [2:0] ST_S = 3'd1;
  localparam logic [2:0] ST_E = 3'd2;
  localparam logic [2:0] ST_O = 3'd3;
  localparam logic [2:0] ST_M = 3'd4;

  // rx_req_data fields
  localparam int RQ_ADDR_LSB = 0;
  localparam int RQ_TAG_LSB = 40;
  localparam int RQ_OPC_LSB = 48;

  // tx_req_data fields
  localparam int FW_PORT_LSB = 52;
  localparam int FW_TXN_LSB = 55;
  localparam int FW_FACK_BIT = 61;

  // rx_rsp_data fields
  localparam int SR_TXN_LSB = 0;
  localparam int SR_STATE_LSB = 6;
  localparam int SR_DATA_BIT = 9;

  // tx_rsp_data fields
  localparam int MR_TAG_LSB = 0;
  localparam int MR_STATE_LSB = 8;
  localparam int MR_PORTS_LSB = 11;
  localparam int MR_ILLEGAL_BIT = 19;
  localparam int MR_ERROR_BIT = 20;

  // data ctl fields
  localparam int CTL_PORT_LSB = 0;
  localparam int CTL_KIND_BIT = 3;
  localparam int CTL_TAG_LSB = 4;
  localparam int CTL_HALF_BIT = 12;
  localparam int CTL_BEAT_LSB = 13;
  localparam int CTL_CANCEL_BIT = 15;

  // error classes
  localparam logic [1:0] ERR_PARITY = 2'd0;
  localparam logic [1:0] ERR_OPCODE = 2'd1;
  localparam logic [1:0] ERR_IDLE_RSP = 2'd2;
  localparam logic [1:0] ERR_ILLEGAL = 2'd3;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LIMIT = 12'h004;
  localparam logic [11:0] REG_WEIGHTS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_ERR_STATUS = 12'h010;
  localparam logic [11:0] REG_ERR_LOG = 12'h014;
  localparam logic [11:0] REG_CNT_REQUESTS = 12'h020;
  localparam logic [11:0] REG_CNT_WAITERS = 12'h024;
  localparam logic [11:0] REG_CNT_LINES = 12'h028;
  localparam logic [11:0] REG_CNT_ERRORS = 12'h02C;
  localparam logic [11:0] REG_OCCUPANCY = 12'h030;
  localparam logic [11:0] REG_CLEAR = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h4348_5001;

endpackage
