`timescale 1ns / 1ps

module four_state_slice_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 64;

  logic clk_core = 1'b0;

  always #0.5 clk_core = ~clk_core;

  // IDLE INPUTS
  // The frame size is the top's reset value, as the slice sees it after a core reset.
  logic rst_core_n = 1'b0;

  logic        credit_frame0;
  logic        credit_frame1;
  logic        slot_ready;
  logic        sum_valid;
  logic [20:0] sum_best;
  logic [20:0] sum_second;
  logic [2:0]  sum_dx;
  logic [2:0]  sum_dy;
  logic        sum_edge;
  logic [4:0]  sum_stripe;
  logic        sum_error;
  logic [1:0]  scan_out;

  cvo_slice dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .bus_valid    (1'b0),
    .bus_frame    (1'b0),
    .bus_last     (1'b0),
    .bus_stripe   (5'd0),
    .bus_data     (256'd0),
    .credit_frame0(credit_frame0),
    .credit_frame1(credit_frame1),
    .slot_ready   (slot_ready),
    .slot_go      (1'b0),
    .sum_valid    (sum_valid),
    .sum_best     (sum_best),
    .sum_second   (sum_second),
    .sum_dx       (sum_dx),
    .sum_dy       (sum_dy),
    .sum_edge     (sum_edge),
    .sum_stripe   (sum_stripe),
    .sum_error    (sum_error),
    .cfg_width    (11'd960),
    .cfg_height   (11'd540),
    .scan_in      (2'b00),
    .scan_out     (scan_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0)
  );

  // CONTROL OUTPUTS
  // Checked from the last edge of the reset to the end of the run, on the
  // falling edge because the cell models move their outputs 20 ps after an
  // edge. The summary fields are data, valid only with sum_valid, and are
  // only counted. scan_out is counted too, because each chain ends at the flop
  // the stitcher placed last, often a datapath register without reset, and
  // the pin carries data only in shift.
  int errors = 0;
  int checks = 0;
  bit window = 1'b0;

  function automatic void expect_known(input string port, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("four_state: cvo_slice %s is %b at %0t ps", port, value, $time);
    end
  endfunction

  always @(negedge clk_core) begin
    if (window) begin
      expect_known("credit_frame0", credit_frame0);
      expect_known("credit_frame1", credit_frame1);
      expect_known("slot_ready", slot_ready);
      expect_known("sum_valid", sum_valid);
      expect_known("sum_error", sum_error);
      checks++;
    end
  end

  // RESET SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    window = 1'b1;
    #0.25 rst_core_n = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    #0.1;

    $display("four_state: cvo_slice data outputs with unknown bits: sum_best %0d, sum_second %0d, sum_dx %0d, sum_dy %0d, sum_edge %0d, sum_stripe %0d, scan_out %0d",
             unknown_bits(sum_best), unknown_bits(sum_second), unknown_bits(sum_dx), unknown_bits(sum_dy),
             unknown_bits(sum_edge), unknown_bits(sum_stripe), unknown_bits(scan_out));
    if (errors == 0 && checks >= CHECK_CYCLES) begin
      $display("four_state: PASS cvo_slice, 5 control outputs known in %0d clk_core samples", checks);
      $finish;
    end
    $fatal(1, "four_state: FAIL cvo_slice, %0d unknown control output samples", errors);
  end

  function automatic int unknown_bits(input logic [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

endmodule
