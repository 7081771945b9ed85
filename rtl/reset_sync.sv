// Two-flop synchronizer that brings an asynchronous active-low reset pin into clk.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic stage1;

  // The scan flip-flops have no reset pin, so both assertion and release pass the two stages.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    rst_sync_n <= stage1;
  end

endmodule
