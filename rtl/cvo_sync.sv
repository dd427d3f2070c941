// Two-stage synchronizer for a level from another clock domain.
module cvo_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;

  // No reset, so only the source's reset decides the value after two edges
  always_ff @(posedge clk) begin
    stage1   <= async_in;
    sync_out <= stage1;
  end

endmodule
