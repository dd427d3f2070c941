`timescale 1ns / 1ps

module four_state_top_tb;

  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES        = 64;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #1.0 clk_fabric = ~clk_fabric;
  end

  // IDLE INPUTS
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  logic         feat0_ready;
  logic         feat1_ready;
  logic         res_valid;
  logic [31:0]  res_data;
  logic [2:0]   res_slice;
  logic [4:0]   res_stripe;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [17:0]  scan_out;

  cvo_top dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .feat0_valid  (1'b0),
    .feat0_ready  (feat0_ready),
    .feat0_data   (256'd0),
    .feat0_slice  (3'd0),
    .feat0_stripe (5'd0),
    .feat0_last   (1'b0),
    .feat1_valid  (1'b0),
    .feat1_ready  (feat1_ready),
    .feat1_data   (256'd0),
    .feat1_slice  (3'd0),
    .feat1_stripe (5'd0),
    .feat1_last   (1'b0),
    .res_valid    (res_valid),
    .res_ready    (1'b0),
    .res_data     (res_data),
    .res_slice    (res_slice),
    .res_stripe   (res_stripe),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (8'd0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_in      (18'd0),
    .scan_out     (scan_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0)
  );

  // CONTROL OUTPUTS
  // Checked from the last edge of each reset to the end of the run. Outputs
  // move 20 ps after an edge in the cell models, so they are sampled on the
  // falling edge. res_data, res_slice, res_stripe and ahb_hrdata are data and
  // only counted. scan_out is counted too, because each chain ends at the flop
  // the stitcher placed last, often a datapath register without reset, and
  // the pin carries data only in shift.
  int  errors = 0;
  bit  core_window = 1'b0;
  bit  fabric_window = 1'b0;
  int  core_checks = 0;
  int  fabric_checks = 0;

  function automatic void expect_known(input string port, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("four_state: cvo_top %s is %b at %0t ps", port, value, $time);
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_window) begin
      expect_known("feat0_ready", feat0_ready);
      expect_known("feat1_ready", feat1_ready);
      expect_known("res_valid", res_valid);
      core_checks++;
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_window) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
      fabric_checks++;
    end
  end

  // RESET SEQUENCE
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    core_window = 1'b1;
    #0.25 rst_core_n = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    fabric_window = 1'b1;
    #0.5 rst_fabric_n = 1'b1;
  end

  initial begin
    wait (rst_core_n && rst_fabric_n);
    repeat (CHECK_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    #0.1;

    $display("four_state: cvo_top data outputs with unknown bits: res_data %0d, res_slice %0d, res_stripe %0d, ahb_hrdata %0d, scan_out %0d",
             unknown_bits(res_data), unknown_bits(res_slice), unknown_bits(res_stripe),
             unknown_bits(ahb_hrdata), unknown_bits(scan_out));
    if (errors == 0 && core_checks >= CHECK_CYCLES && fabric_checks >= CHECK_CYCLES / 2) begin
      $display("four_state: PASS cvo_top, 5 control outputs known in %0d clk_core and %0d clk_fabric samples",
               core_checks, fabric_checks);
      $finish;
    end
    $fatal(1, "four_state: FAIL cvo_top, %0d unknown control output samples", errors);
  end

  function automatic int unknown_bits(input logic [255:0] value);
    int count = 0;
    for (int i = 0; i < 256; i++) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

endmodule
