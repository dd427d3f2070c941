// One cost-volume slice: ingress, line buffer, window sequencer and the scoring pipeline.
module cvo_slice #(
  parameter int DOT_CHANNELS = cvo_pkg::DOT_CHANNELS
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         bus_valid,
  input  logic         bus_frame,
  input  logic         bus_last,
  input  logic [4:0]   bus_stripe,
  input  logic [255:0] bus_data,
  output logic         credit_frame0,
  output logic         credit_frame1,
  output logic         slot_ready,
  input  logic         slot_go,
  output logic         sum_valid,
  output logic [20:0]  sum_best,
  output logic [20:0]  sum_second,
  output logic [2:0]   sum_dx,
  output logic [2:0]   sum_dy,
  output logic         sum_edge,
  output logic [4:0]   sum_stripe,
  output logic         sum_error,
  input  logic [10:0]  cfg_width,
  input  logic [10:0]  cfg_height,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,       // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  assign scan_out = 2'b00;

  // RESET STAGE
  logic reset_n;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  // INGRESS
  logic         pixel_valid;
  logic [255:0] pixel_data;
  logic [5:0]   pixel_column;
  logic [1:0]   pixel_left;
  logic [1:0]   pixel_right;
  logic [1:0]   pixel_above;
  logic [1:0]   pixel_below;
  logic [3:0]   pixel_row;
  logic         pixel_row_end;
  logic [4:0]   pixel_stripe;
  logic         pixel_pop;
  logic         beat_valid;
  logic [5:0]   beat_address;
  logic [3:0]   beat_row;
  logic         beat_row_end;
  logic         beat_write;
  logic [255:0] write_data;

  cvo_ingress u_ingress (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .bus_valid    (bus_valid),
    .bus_frame    (bus_frame),
    .bus_last     (bus_last),
    .bus_stripe   (bus_stripe),
    .bus_data     (bus_data),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .credit_frame0(credit_frame0),
    .credit_frame1(credit_frame1),
    .feeder_error (sum_error),
    .pixel_valid  (pixel_valid),
    .pixel_data   (pixel_data),
    .pixel_column (pixel_column),
    .pixel_left   (pixel_left),
    .pixel_right  (pixel_right),
    .pixel_above  (pixel_above),
    .pixel_below  (pixel_below),
    .pixel_row    (pixel_row),
    .pixel_row_end(pixel_row_end),
    .pixel_stripe (pixel_stripe),
    .pixel_pop    (pixel_pop),
    .beat_valid   (beat_valid),
    .beat_address (beat_address),
    .beat_row     (beat_row),
    .beat_row_end (beat_row_end),
    .beat_write   (beat_write),
    .write_data   (write_data)
  );

  // WINDOW SEQUENCER
  logic [3:0]   rows_written;
  logic [3:0]   rows_done;
  logic [7:0]   read_enable;
  logic [5:0]   read_address;
  logic         dot_valid;
  logic         dot_half;
  logic         dot_first;
  logic         dot_last;
  logic         dot_excluded;
  logic [5:0]   dot_index;
  logic [255:0] dot_pixel;

  logic [4:0] last_stripe;

  cvo_window_seq #(
    .DOT_CHANNELS(DOT_CHANNELS)
  ) u_window_seq (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .slot_go      (slot_go),
    .slot_ready   (slot_ready),
    .pixel_valid  (pixel_valid),
    .pixel_data   (pixel_data),
    .pixel_column (pixel_column),
    .pixel_left   (pixel_left),
    .pixel_right  (pixel_right),
    .pixel_above  (pixel_above),
    .pixel_below  (pixel_below),
    .pixel_row    (pixel_row),
    .pixel_row_end(pixel_row_end),
    .pixel_stripe (pixel_stripe),
    .pixel_pop    (pixel_pop),
    .rows_written (rows_written),
    .rows_done    (rows_done),
    .read_enable  (read_enable),
    .read_address (read_address),
    .dot_valid    (dot_valid),
    .dot_half     (dot_half),
    .dot_first    (dot_first),
    .dot_last     (dot_last),
    .dot_excluded (dot_excluded),
    .dot_index    (dot_index),
    .dot_pixel    (dot_pixel),
    .sum_stripe   (last_stripe)
  );

  // LINE BUFFER
  logic [255:0] candidate;

  cvo_line_buffer u_line_buffer (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .beat_valid  (beat_valid),
    .beat_address(beat_address),
    .beat_row    (beat_row),
    .beat_row_end(beat_row_end),
    .beat_write  (beat_write),
    .write_data  (write_data),
    .rows_done   (rows_done),
    .rows_written(rows_written),
    .read_enable (read_enable),
    .read_address(read_address),
    .candidate   (candidate)
  );

  // DOT PRODUCT
  logic                           score_valid;
  logic                           score_first;
  logic                           score_last;
  logic                           score_excluded;
  logic [5:0]                     score_index;
  logic signed [20:0]             score;

  cvo_dot_array #(
    .DOT_CHANNELS(DOT_CHANNELS)
  ) u_dot_array (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_valid    (dot_valid),
    .in_half     (dot_half),
    .in_first    (dot_first),
    .in_last     (dot_last),
    .in_excluded (dot_excluded),
    .in_index    (dot_index),
    .in_pixel    (dot_pixel),
    .in_candidate(candidate),
    .out_valid   (score_valid),
    .out_first   (score_first),
    .out_last    (score_last),
    .out_excluded(score_excluded),
    .out_index   (score_index),
    .out_score   (score)
  );

  // BEST MATCH
  logic              best_done;
  logic [20:0]       best_score;
  logic [5:0]        best_index;
  logic              best_edge;
  logic [49*21-1:0]  score_bank;

  cvo_tracker #(
    .DOT_CHANNELS(DOT_CHANNELS)
  ) u_tracker (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .score_valid   (score_valid),
    .score_first   (score_first),
    .score_last    (score_last),
    .score_excluded(score_excluded),
    .score_index   (score_index),
    .score         (score),
    .done          (best_done),
    .best_score    (best_score),
    .best_index    (best_index),
    .pixel_edge    (best_edge),
    .bank          (score_bank)
  );

  // SECOND BEST
  logic        second_valid;
  logic [20:0] second_best;
  logic [20:0] second_second;
  logic [2:0]  second_dx;
  logic [2:0]  second_dy;
  logic        second_edge;

  cvo_second_best #(
    .DOT_CHANNELS(DOT_CHANNELS)
  ) u_second_best (
    .clk       (clk_core),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .done      (best_done),
    .best_score(best_score),
    .best_index(best_index),
    .pixel_edge(best_edge),
    .bank      (score_bank),
    .out_valid (second_valid),
    .out_best  (second_best),
    .out_second(second_second),
    .out_dx    (second_dx),
    .out_dy    (second_dy),
    .out_edge  (second_edge)
  );

  // SUMMARY REGISTER
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= second_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (second_valid) begin
      sum_best   <= second_best;
      sum_second <= second_second;
      sum_dx     <= second_dx;
      sum_dy     <= second_dy;
      sum_edge   <= second_edge;
      sum_stripe <= last_stripe;
    end
  end

  // LATENCY
  // The summary leaves a fixed number of cycles after the edge on which the
  // SRAM takes the last candidate's address (11 cycles, 10 at 32 channels).
  localparam int SUMMARY_DELAY = DOT_CHANNELS == 16 ? 12 : 11;

  // Registers start from any value, so the check waits for a first reset of
  // at least eight cycles, half the pin's minimum (a run of low cycles from
  // the random start of the reset pipeline is shorter), and after each reset
  // until the pipeline has run SUMMARY_DELAY cycles from it. Only the
  // assertion reads these registers, and synthesis removes them.
  // verilator lint_off PROCASSINIT
  logic [2:0] reset_run = 3'd0;
  logic       reset_seen = 1'b0;
  logic [4:0] reset_age = 5'd0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk_core) begin
    reset_run <= reset_n ? 3'd0 : reset_run == 3'd7 ? 3'd7 : reset_run + 3'd1;
    if (!reset_n && reset_run == 3'd7)
      reset_seen <= 1'b1;
    if (!reset_n)
      reset_age <= 5'd1;
    else if (reset_age != 5'd0 && reset_age <= 5'(SUMMARY_DELAY))
      reset_age <= reset_age + 5'd1;
  end

  assert property (@(posedge clk_core) disable iff (!reset_n || !reset_seen || reset_age <= 5'(SUMMARY_DELAY))
    sum_valid == $past(u_window_seq.issue_valid && u_window_seq.issue_last && !u_window_seq.issue_half, SUMMARY_DELAY));

endmodule
