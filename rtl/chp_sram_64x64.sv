module chp_sram_64x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  // each clock pin takes energy on every edge, so a port's clock runs only in the cycles that use it
  logic read_clk;
  logic write_clk;

  chp_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_en),
    .test_en  (test_en),
    .gated_clk(read_clk)
  );

  chp_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_en),
    .test_en  (test_en),
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk     (read_clk),
    .wclk     (write_clk),
    .ren_in   (read_en),
    .wen_in   (write_en),
    .raddr_in (read_addr),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
