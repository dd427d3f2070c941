// Reset synchronizer that times both edges of an external low-active reset.
module cvo_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // Assertion is synchronized too, so that ready outputs fall on a clock edge
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  // Scan shift takes the pin directly, so the tester controls the reset
  assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
