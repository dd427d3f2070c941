// Top of MENDIP-CVO: eight slices with their distributor, result path and register port.
module cvo_top
  import cvo_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  input  logic         feat0_valid,
  output logic         feat0_ready,
  input  logic [255:0] feat0_data,
  input  logic [2:0]   feat0_slice,
  input  logic [4:0]   feat0_stripe,
  input  logic         feat0_last,

  input  logic         feat1_valid,
  output logic         feat1_ready,
  input  logic [255:0] feat1_data,
  input  logic [2:0]   feat1_slice,
  input  logic [4:0]   feat1_stripe,
  input  logic         feat1_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,
  output logic [2:0]   res_slice,
  output logic [4:0]   res_stripe,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // RESETS
  logic            core_ready_rst_n;      // synchronized, clears the ready and valid registers
  logic            core_rst_n;            // one cycle later, the top's logic
  logic            slice_reset_west_n;    // pipeline to the slices
  logic            slice_reset_mid_n;
  logic            fabric_ready_rst_n;
  logic            fabric_rst_n;
  logic            core_reset_fabric_n;

  // SLICE PORTS
  logic [7:0]       slice_reset_n;
  logic [7:0]       bus_valid;
  logic             bus_frame;
  logic             bus_last;
  logic [STRIPE_BITS-1:0] bus_stripe;
  logic [255:0]     bus_data;
  logic [WIDTH_BITS-1:0] cfg_width;
  logic [WIDTH_BITS-1:0] cfg_height;
  logic [7:0]       slice_credit_frame0;
  logic [7:0]       slice_credit_frame1;
  logic [7:0]       slice_slot_ready;
  logic [7:0]       slice_slot_go;
  logic [7:0]       slice_sum_valid;
  logic [7:0][SCORE_BITS-1:0] slice_sum_best;
  logic [7:0][SCORE_BITS-1:0] slice_sum_second;
  logic [7:0][2:0]  slice_sum_dx;
  logic [7:0][2:0]  slice_sum_dy;
  logic [7:0]       slice_sum_edge;
  logic [7:0][STRIPE_BITS-1:0] slice_sum_stripe;
  logic [7:0]       slice_sum_error;

  // CHANNEL REGISTERS
  logic [7:0]       credit_frame0;
  logic [7:0]       credit_frame1;
  logic [7:0]       slot_ready;
  logic [7:0]       slot_go;
  logic [7:0]       summary_valid;
  logic [7:0][20:0] summary_best;
  logic [7:0][20:0] summary_second;
  logic [7:0][2:0]  summary_dx;
  logic [7:0][2:0]  summary_dy;
  logic [7:0]       summary_edge;
  logic [7:0][4:0]  summary_stripe;
  logic [7:0]       slice_error;

  // DISTRIBUTOR AND TRACKER
  logic [7:0]       issue_valid;
  logic             issue_frame;
  logic [4:0]       issue_stripe;
  logic             beats_waiting;
  logic             frame_boundary;
  logic             size_load;
  logic             size_ready;

  // RESULT PATH
  logic             merged_valid;
  logic [20:0]      merged_best;
  logic [20:0]      merged_second;
  logic [2:0]       merged_dx;
  logic [2:0]       merged_dy;
  logic             merged_edge;
  logic [4:0]       merged_stripe;
  logic [2:0]       merged_slice;
  logic             decided_valid;
  logic [31:0]      decided_data;
  logic [2:0]       decided_slice;
  logic [4:0]       decided_stripe;
  logic             result_taken;
  logic             result_occluded;
  logic             queue_empty;

  // CONFIGURATION
  logic [10:0]      width;
  logic [10:0]      height;
  logic             threshold_load;
  logic             thresholds_settled;
  logic             commit_request;
  logic             commit_acknowledge;
  logic [7:0]       commit_ratio;
  logic [19:0]      commit_margin;
  logic [10:0]      commit_width;
  logic [10:0]      commit_height;
  logic             snapshot_request;
  logic             snapshot_acknowledge;
  logic [31:0]      snapshot_results;
  logic [31:0]      snapshot_occluded;
  logic [8:0]       snapshot_status;
  logic [10:0]      snapshot_width;
  logic [10:0]      snapshot_height;

  // RESET SYNCHRONIZERS AND PIPELINE
  cvo_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .test_mode  (test_mode),
    .reset_out_n(core_ready_rst_n)
  );

  always_ff @(posedge clk_core) begin
    core_rst_n         <= core_ready_rst_n;
    slice_reset_west_n <= core_rst_n;
    slice_reset_mid_n  <= slice_reset_west_n;
  end

  cvo_reset_sync u_fabric_reset_sync (
    .clk        (clk_fabric),
    .reset_in_n (rst_fabric_n),
    .test_mode  (test_mode),
    .reset_out_n(fabric_ready_rst_n)
  );

  always_ff @(posedge clk_fabric)
    fabric_rst_n <= fabric_ready_rst_n;

  // The fabric side of the handshakes watches the core reset through a synchronizer of its own.
  cvo_reset_sync u_core_reset_fabric_sync (
    .clk        (clk_fabric),
    .reset_in_n (rst_core_n),
    .test_mode  (test_mode),
    .reset_out_n(core_reset_fabric_n)
  );

  // FEATURE DISTRIBUTOR
  cvo_distributor u_distributor (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .ready_rst_n  (core_ready_rst_n),
    .scan_en      (scan_en),
    .feat0_valid  (feat0_valid),
    .feat0_ready  (feat0_ready),
    .feat0_data   (feat0_data),
    .feat0_slice  (feat0_slice),
    .feat0_stripe (feat0_stripe),
    .feat0_last   (feat0_last),
    .feat1_valid  (feat1_valid),
    .feat1_ready  (feat1_ready),
    .feat1_data   (feat1_data),
    .feat1_slice  (feat1_slice),
    .feat1_stripe (feat1_stripe),
    .feat1_last   (feat1_last),
    .credit_frame0(credit_frame0),
    .credit_frame1(credit_frame1),
    .width        (width),
    .height       (height),
    .issue_valid  (issue_valid),
    .issue_frame  (issue_frame),
    .issue_stripe (issue_stripe),
    .beats_waiting(beats_waiting),
    .bus_valid    (bus_valid),
    .bus_frame    (bus_frame),
    .bus_last     (bus_last),
    .bus_stripe   (bus_stripe),
    .bus_data     (bus_data),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height)
  );

  cvo_frame_tracker u_frame_tracker (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (issue_valid),
    .beat_frame    (issue_frame),
    .beat_stripe   (issue_stripe),
    .beats_waiting (beats_waiting),
    .width         (width),
    .height        (height),
    .size_load     (size_load),
    .size_ready    (size_ready),
    .result_taken  (result_taken),
    .frame_boundary(frame_boundary)
  );

  // CHANNEL REGISTERS
  for (genvar k = 0; k < 8; k++) begin : gen_channel
    cvo_slice_channel u_channel (
      .clk_core         (clk_core),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .slice_reset_in_n (slice_reset_mid_n),
      .slice_reset_n    (slice_reset_n[k]),
      .slot_go_in       (slot_go[k]),
      .slot_go          (slice_slot_go[k]),
      .credit_frame0    (slice_credit_frame0[k]),
      .credit_frame1    (slice_credit_frame1[k]),
      .slot_ready       (slice_slot_ready[k]),
      .sum_valid        (slice_sum_valid[k]),
      .sum_best         (slice_sum_best[k]),
      .sum_second       (slice_sum_second[k]),
      .sum_dx           (slice_sum_dx[k]),
      .sum_dy           (slice_sum_dy[k]),
      .sum_edge         (slice_sum_edge[k]),
      .sum_stripe       (slice_sum_stripe[k]),
      .sum_error        (slice_sum_error[k]),
      .credit_frame0_out(credit_frame0[k]),
      .credit_frame1_out(credit_frame1[k]),
      .slot_ready_out   (slot_ready[k]),
      .summary_valid    (summary_valid[k]),
      .summary_best     (summary_best[k]),
      .summary_second   (summary_second[k]),
      .summary_dx       (summary_dx[k]),
      .summary_dy       (summary_dy[k]),
      .summary_edge     (summary_edge[k]),
      .summary_stripe   (summary_stripe[k]),
      .error_out        (slice_error[k])
    );
  end

  // SLICES
  cvo_slice u_slice0 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[0]),
    .bus_valid    (bus_valid[0]),
    .bus_frame    (bus_frame),
    .bus_last     (bus_last),
    .bus_stripe   (bus_stripe),
    .bus_data     (bus_data),
    .credit_frame0(slice_credit_frame0[0]),
    .credit_frame1(slice_credit_frame1[0]),
    .slot_ready   (slice_slot_ready[0]),
    .slot_go      (slice_slot_go[0]),
    .sum_valid    (slice_sum_valid[0]),
    .sum_best     (slice_sum_best[0]),
    .sum_second   (slice_sum_second[0]),
    .sum_dx       (slice_sum_dx[0]),
    .sum_dy       (slice_sum_dy[0]),
    .sum_edge     (slice_sum_edge[0]),
    .sum_stripe   (slice_sum_stripe[0]),
    .sum_error    (slice_sum_error[0]),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  cvo_slice u_slice1 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[1]),
    .bus_valid    (bus_valid[1]),
    .bus_frame    (bus_frame),
    .bus_last     (bus_last),
    .bus_stripe   (bus_stripe),
    .bus_data     (bus_data),
    .credit_frame0(slice_credit_frame0[1]),
    .credit_frame1(slice_credit_frame1[1]),
    .slot_ready   (slice_slot_ready[1]),
    .slot_go      (slice_slot_go[1]),
    .sum_valid    (slice_sum_valid[1]),
    .sum_best     (slice_sum_best[1]),
    .sum_second   (slice_sum_second[1]),
    .sum_dx       (slice_sum_dx[1]),
    .sum_dy       (slice_sum_dy[1]),
    .sum_edge     (slice_sum_edge[1]),
    .sum_stripe   (slice_sum_stripe[1]),
    .sum_error    (slice_sum_error[1]),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  cvo_slice u_slice2 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[2]),
    .bus_valid    (bus_valid[2]),
    .bus_frame    (bus_frame),
    .bus_last     (bus_last),
    .bus_stripe   (bus_stripe),
    .bus_data     (bus_data),
    .credit_frame0(slice_credit_frame0[2]),
    .credit_frame1(slice_credit_frame1[2]),
    .slot_ready   (slice_slot_ready[2]),
    .slot_go      (slice_slot_go[2]),
    .sum_valid    (slice_sum_valid[2]),
    .sum_best     (slice_sum_best[2]),
    .sum_second   (slice_sum_second[2]),
    .sum_dx       (slice_sum_dx[2]),
    .sum_dy       (slice_sum_dy[2]),
    .sum_edge     (slice_sum_edge[2]),
    .sum_stripe   (slice_sum_stripe[2]),
    .sum_error    (slice_sum_error[2]),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  cvo_slice u_slice3 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[3]),
    .bus_valid    (bus_valid[3]),
    .bus_frame    (bus_frame),
    .bus_last     (bus_last),
    .bus_stripe   (bus_stripe),
    .bus_data     (bus_data),
    .credit_frame0(slice_credit_frame0[3]),
    .credit_frame1(slice_credit_frame1[3]),
    .slot_ready   (slice_slot_ready[3]),
    .slot_go      (slice_slot_go[3]),
    .sum_valid    (slice_sum_valid[3]),
    .sum_best     (slice_sum_best[3]),
    .sum_second   (slice_sum_second[3]),
    .sum_dx       (slice_sum_dx[3]),
    .sum_dy       (slice_sum_dy[3]),
    .sum_edge     (slice_sum_edge[3]),
    .sum_stripe   (slice_sum_stripe[3]),
    .sum_error    (slice_sum_error[3]),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  cvo_slice u_slice4 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[4]),
    .bus_valid    (bus_valid[4]),
    .bus_frame    (bus_frame),
    .bus_last     (bus_last),
    .bus_stripe   (bus_stripe),
    .bus_data     (bus_data),
    .credit_frame0(slice_credit_frame0[4]),
    .credit_frame1(slice_credit_frame1[4]),
    .slot_ready   (slice_slot_ready[4]),
    .slot_go      (slice_slot_go[4]),
    .sum_valid    (slice_sum_valid[4]),
    .sum_best     (slice_sum_best[4]),
    .sum_second   (slice_sum_second[4]),
    .sum_dx       (slice_sum_dx[4]),
    .sum_dy       (slice_sum_dy[4]),
    .sum_edge     (slice_sum_edge[4]),
    .sum_stripe   (slice_sum_stripe[4]),
    .sum_error    (slice_sum_error[4]),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  cvo_slice u_slice5 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[5]),
    .bus_valid    (bus_valid[5]),
    .bus_frame    (bus_frame),
    .bus_last     (bus_last),
    .bus_stripe   (bus_stripe),
    .bus_data     (bus_data),
    .credit_frame0(slice_credit_frame0[5]),
    .credit_frame1(slice_credit_frame1[5]),
    .slot_ready   (slice_slot_ready[5]),
    .slot_go      (slice_slot_go[5]),
    .sum_valid    (slice_sum_valid[5]),
    .sum_best     (slice_sum_best[5]),
    .sum_second   (slice_sum_second[5]),
    .sum_dx       (slice_sum_dx[5]),
    .sum_dy       (slice_sum_dy[5]),
    .sum_edge     (slice_sum_edge[5]),
    .sum_stripe   (slice_sum_stripe[5]),
    .sum_error    (slice_sum_error[5]),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  cvo_slice u_slice6 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[6]),
    .bus_valid    (bus_valid[6]),
    .bus_frame    (bus_frame),
    .bus_last     (bus_last),
    .bus_stripe   (bus_stripe),
    .bus_data     (bus_data),
    .credit_frame0(slice_credit_frame0[6]),
    .credit_frame1(slice_credit_frame1[6]),
    .slot_ready   (slice_slot_ready[6]),
    .slot_go      (slice_slot_go[6]),
    .sum_valid    (slice_sum_valid[6]),
    .sum_best     (slice_sum_best[6]),
    .sum_second   (slice_sum_second[6]),
    .sum_dx       (slice_sum_dx[6]),
    .sum_dy       (slice_sum_dy[6]),
    .sum_edge     (slice_sum_edge[6]),
    .sum_stripe   (slice_sum_stripe[6]),
    .sum_error    (slice_sum_error[6]),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  cvo_slice u_slice7 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[7]),
    .bus_valid    (bus_valid[7]),
    .bus_frame    (bus_frame),
    .bus_last     (bus_last),
    .bus_stripe   (bus_stripe),
    .bus_data     (bus_data),
    .credit_frame0(slice_credit_frame0[7]),
    .credit_frame1(slice_credit_frame1[7]),
    .slot_ready   (slice_slot_ready[7]),
    .slot_go      (slice_slot_go[7]),
    .sum_valid    (slice_sum_valid[7]),
    .sum_best     (slice_sum_best[7]),
    .sum_second   (slice_sum_second[7]),
    .sum_dx       (slice_sum_dx[7]),
    .sum_dy       (slice_sum_dy[7]),
    .sum_edge     (slice_sum_edge[7]),
    .sum_stripe   (slice_sum_stripe[7]),
    .sum_error    (slice_sum_error[7]),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[17:16] = 2'b00;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[17:16];

  // RESULT PATH
  cvo_result_merge u_result_merge (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot_ready    (slot_ready),
    .slot_go_out   (slot_go),
    .result_taken  (result_taken),
    .summary_valid (summary_valid),
    .summary_best  (summary_best),
    .summary_second(summary_second),
    .summary_dx    (summary_dx),
    .summary_dy    (summary_dy),
    .summary_edge  (summary_edge),
    .summary_stripe(summary_stripe),
    .merged_valid  (merged_valid),
    .merged_best   (merged_best),
    .merged_second (merged_second),
    .merged_dx     (merged_dx),
    .merged_dy     (merged_dy),
    .merged_edge   (merged_edge),
    .merged_stripe (merged_stripe),
    .merged_slice  (merged_slice)
  );

  cvo_decision u_decision (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .threshold_load    (threshold_load),
    .ratio_in          (commit_ratio),
    .margin_in         (commit_margin),
    .thresholds_settled(thresholds_settled),
    .in_valid          (merged_valid),
    .in_best           (merged_best),
    .in_second         (merged_second),
    .in_dx             (merged_dx),
    .in_dy             (merged_dy),
    .in_edge           (merged_edge),
    .in_stripe         (merged_stripe),
    .in_slice          (merged_slice),
    .result_taken      (result_taken),
    .out_valid         (decided_valid),
    .out_data          (decided_data),
    .out_slice         (decided_slice),
    .out_stripe        (decided_stripe)
  );

  cvo_output_queue u_output_queue (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .ready_rst_n    (core_ready_rst_n),
    .scan_en        (scan_en),
    .in_valid       (decided_valid),
    .in_data        (decided_data),
    .in_slice       (decided_slice),
    .in_stripe      (decided_stripe),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_slice      (res_slice),
    .res_stripe     (res_stripe),
    .result_taken   (result_taken),
    .result_occluded(result_occluded),
    .queue_empty    (queue_empty)
  );

  // CONFIGURATION AND STATUS
  cvo_config_core u_config_core (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .commit_request      (commit_request),
    .commit_width        (commit_width),
    .commit_height       (commit_height),
    .commit_acknowledge  (commit_acknowledge),
    .threshold_load      (threshold_load),
    .snapshot_request    (snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_results    (snapshot_results),
    .snapshot_occluded   (snapshot_occluded),
    .snapshot_status     (snapshot_status),
    .snapshot_width      (snapshot_width),
    .snapshot_height     (snapshot_height),
    .frame_boundary      (frame_boundary),
    .size_ready          (size_ready),
    .thresholds_settled  (thresholds_settled),
    .result_taken        (result_taken),
    .result_occluded     (result_occluded),
    .slice_error         (slice_error),
    .width               (width),
    .height              (height),
    .size_load           (size_load)
  );

  cvo_ahb_regs u_ahb_regs (
    .clk_fabric          (clk_fabric),
    .rst_n               (fabric_rst_n),
    .ready_rst_n         (fabric_ready_rst_n),
    .scan_en             (scan_en),
    .core_reset_n        (core_reset_fabric_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .commit_request      (commit_request),
    .commit_ratio        (commit_ratio),
    .commit_margin       (commit_margin),
    .commit_width        (commit_width),
    .commit_height       (commit_height),
    .commit_acknowledge  (commit_acknowledge),
    .snapshot_request    (snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_results    (snapshot_results),
    .snapshot_occluded   (snapshot_occluded),
    .snapshot_status     (snapshot_status),
    .snapshot_width      (snapshot_width),
    .snapshot_height     (snapshot_height)
  );

  // ASSERTIONS
  // Registers start from any value, so the checks wait for a first reset of
  // at least eight cycles, half the pin's minimum (a run of low cycles from
  // the random start of the reset pipeline is shorter and leaves the slices
  // unreset), and those that look back six cycles until six cycles have
  // passed since the last reset. Only the assertions read these registers,
  // and synthesis removes them.
  // verilator lint_off PROCASSINIT
  logic [2:0] reset_run = 3'd0;
  logic       reset_seen = 1'b0;
  logic [2:0] reset_age = 3'd0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk_core) begin
    reset_run <= core_rst_n ? 3'd0 : reset_run == 3'd7 ? 3'd7 : reset_run + 3'd1;
    if (!core_rst_n && reset_run == 3'd7)
      reset_seen <= 1'b1;
    if (!core_rst_n)
      reset_age <= 3'd1;
    else if (reset_age != 3'd0 && reset_age != 3'd7)
      reset_age <= reset_age + 3'd1;
  end

  // Slices start on distinct phases, so their summaries never meet at the merge.
  assert property (@(posedge clk_core) disable iff (!core_rst_n || !reset_seen) $countones(slice_sum_valid) <= 1);

  // From the summary register at the slice edge to the output register: channel, merge,
  // two decision cycles, queue and output, six cycles in all.
  logic [2:0]  summary_index;
  logic [20:0] summary_best_any;

  always_comb begin
    summary_index    = 3'd0;
    summary_best_any = 21'd0;
    for (int k = 0; k < 8; k++) begin
      if (slice_sum_valid[k]) begin
        summary_index    = summary_index | 3'(k);
        summary_best_any = summary_best_any | slice_sum_best[k];
      end
    end
  end

  assert property (@(posedge clk_core) disable iff (!core_rst_n || !reset_seen || reset_age != 3'd7)
    !($past(core_rst_n, 6) && $past(slice_sum_valid != 8'd0, 6) && $past(queue_empty, 2)
      && $past(!res_valid || res_ready))
    || (res_valid && res_slice == $past(summary_index, 6) && res_data[20:0] == $past(summary_best_any, 6)));

  // Pulses to one slice come at least a slot period apart.
  for (genvar k = 0; k < 8; k++) begin : gen_slot_check
    logic [6:0] gap;    // cycles since the last pulse, less one, saturating

    always_ff @(posedge clk_core) begin
      if (!core_rst_n)
        gap <= 7'd127;
      else if (slice_slot_go[k])
        gap <= 7'd0;
      else if (gap != 7'd127)
        gap <= gap + 7'd1;
    end

    assert property (@(posedge clk_core) disable iff (!core_rst_n || !reset_seen)
      !slice_slot_go[k] || gap >= 7'(SLOT_PERIOD - 1));
  end

endmodule
