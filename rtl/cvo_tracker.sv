// Best-match tracker and score bank for the 49 candidates of a pixel.
module cvo_tracker #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int DOT_CHANNELS = cvo_pkg::DOT_CHANNELS  // timing is the same at 16 and 32
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               score_valid,
  input  logic               score_first,
  input  logic               score_last,
  input  logic               score_excluded,
  input  logic [5:0]         score_index,
  input  logic signed [20:0] score,
  output logic               done,
  output logic signed [20:0] best_score,
  output logic [5:0]         best_index,
  output logic               pixel_edge,     // some candidate was excluded
  output logic [49*21-1:0]   bank
);

  localparam logic signed [20:0] NO_SCORE = 21'sh100000;

  logic signed [20:0] masked_score;
  logic               better;
  logic               take;

  // COMPARE AND SELECT
  // The comparison uses the raw score and is qualified by the excluded flag,
  // so the masking mux stays out of the loop.
  assign masked_score = score_excluded ? NO_SCORE : score;
  assign better       = !score_excluded && (score > best_score);
  assign take         = score_valid && (score_first || better);

  always_ff @(posedge clk) begin
    if (take) begin
      best_score <= masked_score;
      best_index <= score_index;
    end
  end

  // EDGE FLAG
  always_ff @(posedge clk) begin
    if (score_valid) begin
      pixel_edge <= score_excluded || (!score_first && pixel_edge);
    end
  end

  // PIXEL DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= score_valid && score_last;
    end
  end

  // SCORE BANK
  // Every entry loads once a pixel, so each has its own clock gate instead
  // of a hold mux.
  for (genvar entry = 0; entry < 49; entry++) begin : g_entry
    logic        write;
    logic        gated_clk;
    logic [20:0] stored;

    assign write = score_valid && (score_index == 6'(entry));

    cvo_clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= masked_score;
    end

    assign bank[21*entry +: 21] = stored;
  end

  // FIRST RESET (simulation)
  // Registers start from any value, so the checks below wait for a first
  // reset of at least eight cycles, half the pin's minimum: a run of low
  // cycles from the random start of the reset pipeline is shorter and is
  // no reset of the logic around. Only the assertions read these bits, and
  // synthesis removes them.
  // verilator lint_off PROCASSINIT
  logic [2:0] reset_run = 3'd0;
  logic       reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    reset_run <= rst_n ? 3'd0 : reset_run == 3'd7 ? 3'd7 : reset_run + 3'd1;
    if (!rst_n && reset_run == 3'd7)
      reset_seen <= 1'b1;
  end

  // ASSERTIONS
  // The search relies on an included centre candidate, so best is always real.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && score_valid) begin
      assert (!(score_index == 6'd24 && score_excluded));
      assert (score_first == (score_index == 6'd0));
      assert (score_last == (score_index == 6'd48));
    end
  end

endmodule
