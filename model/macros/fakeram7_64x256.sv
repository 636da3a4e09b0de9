// Behavioural model of the 64x256 SRAM: read before write, output unknown while idle

// Backdoor upsets
// A raise of upset_requests arms every instance with upset_mask at its next clock edge, and
// the first word it writes after that edge takes the flips. Both header macros take the same
// mask, so mask bit b upsets header word bits b and 256 + b.
package fakeram7_64x256_backdoor;
  logic [255:0] upset_mask = '0;
  int unsigned upset_requests = 0;
endpackage

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  import fakeram7_64x256_backdoor::*;

  logic [255:0] mem [0:63];
  logic [255:0] armed_mask = '0;
  bit armed = 0;
  int unsigned requests_seen = 0;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= armed ? wd_in ^ armed_mask : wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  always_ff @(posedge clk) begin
    if (upset_requests != requests_seen) begin
      armed <= 1'b1;
      armed_mask <= upset_mask;
      requests_seen <= upset_requests;
    end else if (ce_in && we_in) begin
      armed <= 1'b0;
    end
  end

endmodule
