// Reset synchronizer: active-low port reset to an active-high synchronous reset
module lre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  // The port reset is taken as data, because the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= !rst_n;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
