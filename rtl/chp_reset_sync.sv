module chp_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_early_n
);

  logic clear_n;
  logic sync1;
  logic sync2;
  logic common1;

  // scan shifts through the synchronizer, so its clear is held off in test mode
  assign clear_n = rst_async_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync1 <= 1'b0;
      sync2 <= 1'b0;
    end else begin
      sync1 <= 1'b1;
      sync2 <= sync1;
    end
  end

  // the second stage for asynchronous clears, held off in test mode like the stages themselves
  assign rst_early_n = sync2 | test_mode;

  // two common stages without reset, so that every synchronous-reset flop
  // sees the asserting edge in the same cycle
  always_ff @(posedge clk) begin
    common1 <= sync2;
    rst_n <= common1;
  end

endmodule
