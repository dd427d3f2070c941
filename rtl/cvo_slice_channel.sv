// Channel registers between one slice and the top.
module cvo_slice_channel (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        slice_reset_in_n,   // reset pipeline, second stage
  output logic        slice_reset_n,      // third stage, to the slice

  input  logic        slot_go_in,         // from the slot timer
  output logic        slot_go,            // to the slice

  input  logic        credit_frame0,      // from the slice
  input  logic        credit_frame1,
  input  logic        slot_ready,
  input  logic        sum_valid,
  input  logic [20:0] sum_best,
  input  logic [20:0] sum_second,
  input  logic [2:0]  sum_dx,
  input  logic [2:0]  sum_dy,
  input  logic        sum_edge,
  input  logic [4:0]  sum_stripe,
  input  logic        sum_error,

  output logic        credit_frame0_out,
  output logic        credit_frame1_out,
  output logic        slot_ready_out,
  output logic        summary_valid,
  output logic [20:0] summary_best,
  output logic [20:0] summary_second,
  output logic [2:0]  summary_dx,
  output logic [2:0]  summary_dy,
  output logic        summary_edge,
  output logic [4:0]  summary_stripe,
  output logic        error_out
);

  logic summary_clk;

  // RESET STAGE
  always_ff @(posedge clk_core)
    slice_reset_n <= slice_reset_in_n;

  // CONTROL
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_go           <= 1'b0;
      credit_frame0_out <= 1'b0;
      credit_frame1_out <= 1'b0;
      slot_ready_out    <= 1'b0;
      summary_valid     <= 1'b0;
      error_out         <= 1'b0;
    end else begin
      slot_go           <= slot_go_in;
      credit_frame0_out <= credit_frame0;
      credit_frame1_out <= credit_frame1;
      slot_ready_out    <= slot_ready;
      summary_valid     <= sum_valid;
      error_out         <= sum_error;
    end
  end

  // SUMMARY
  cvo_clock_gate u_summary_gate (
    .clk        (clk_core),
    .enable     (sum_valid),
    .test_enable(scan_en),
    .gated_clk  (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    summary_best   <= sum_best;
    summary_second <= sum_second;
    summary_dx     <= sum_dx;
    summary_dy     <= sum_dy;
    summary_edge   <= sum_edge;
    summary_stripe <= sum_stripe;
  end

endmodule
