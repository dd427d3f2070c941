// Ratio and margin tests of the merged summary, and packing of the result word.
module cvo_decision (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        threshold_load,      // take RATIO and MARGIN from the commit's held set
  input  logic [7:0]  ratio_in,
  input  logic [19:0] margin_in,
  output logic        thresholds_settled,  // no result decided with an older set is still to leave

  input  logic        in_valid,
  input  logic [20:0] in_best,
  input  logic [20:0] in_second,
  input  logic [2:0]  in_dx,
  input  logic [2:0]  in_dy,
  input  logic        in_edge,
  input  logic [4:0]  in_stripe,
  input  logic [2:0]  in_slice,

  input  logic        result_taken,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [2:0]  out_slice,
  output logic [4:0]  out_stripe
);

  logic        threshold_clk;
  logic [7:0]  ratio;
  logic [19:0] margin;

  logic        product_clk;
  logic        product_valid;
  logic [24:0] product_low;       // best * RATIO[3:0]
  logic [24:0] product_high;      // best * RATIO[7:4]
  logic [20:0] product_second;
  logic [21:0] difference;        // best - second
  logic        best_not_positive;
  logic [19:0] product_margin;
  logic [20:0] product_best;
  logic [2:0]  product_dx;
  logic [2:0]  product_dy;
  logic        product_edge;
  logic [4:0]  product_stripe;
  logic [2:0]  product_slice;

  logic        pack_clk;
  logic [29:0] partial_excess;    // second * 256 - best * RATIO[7:4] * 16
  logic        ratio_flag;
  logic        margin_flag;

  logic [4:0]  in_flight;         // results past the threshold read, not yet taken
  logic [4:0]  in_flight_next;
  logic [4:0]  stale;             // of those, the ones decided with the previous set

  // THRESHOLDS
  cvo_clock_gate u_threshold_gate (
    .clk        (clk_core),
    .enable     (threshold_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      ratio  <= 8'd230;
      margin <= 20'd1024;
    end else begin
      ratio  <= ratio_in;
      margin <= margin_in;
    end
  end

  // CYCLE 13: PRODUCTS AND DIFFERENCE
  // RATIO and MARGIN are read here in the same cycle, so a result never mixes two commits.
  // The product is kept as two halves of RATIO and summed in the next cycle, because one
  // 21 x 8 multiplier leaves too little slack here.
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= in_valid;
  end

  cvo_clock_gate u_product_gate (
    .clk        (clk_core),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_low       <= $signed({{4{in_best[20]}}, in_best}) * $signed({21'd0, ratio[3:0]});
    product_high      <= $signed({{4{in_best[20]}}, in_best}) * $signed({21'd0, ratio[7:4]});
    product_second    <= in_second;
    difference        <= {in_best[20], in_best} - {in_second[20], in_second};
    best_not_positive <= in_best[20] || in_best == 21'd0;
    product_margin    <= margin;
    product_best      <= in_best;
    product_dx        <= in_dx;
    product_dy        <= in_dy;
    product_edge      <= in_edge;
    product_stripe    <= in_stripe;
    product_slice     <= in_slice;
  end

  // CYCLE 14: TESTS AND PACKING
  // Both terms lie within +-2^28, so the 30-bit difference cannot overflow.
  assign partial_excess = {product_second[20], product_second, 8'd0} - {product_high[24], product_high, 4'd0};
  assign ratio_flag     = best_not_positive
                          || $signed(partial_excess) >= $signed({{5{product_low[24]}}, product_low});
  assign margin_flag = $signed(difference) < $signed({2'b00, product_margin});

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= product_valid;
  end

  cvo_clock_gate u_pack_gate (
    .clk        (clk_core),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    out_data   <= {ratio_flag || margin_flag, ratio_flag, margin_flag, product_edge,
                   product_dy, product_dx, 1'b0, product_best};
    out_slice  <= product_slice;
    out_stripe <= product_stripe;
  end

  // SETTLING OF A NEW THRESHOLD SET
  // Results leave in order, so the ones decided before a load are the next ones taken.
  always_comb begin
    in_flight_next = in_flight;
    if (in_valid && !result_taken)
      in_flight_next = in_flight + 5'd1;
    else if (!in_valid && result_taken)
      in_flight_next = in_flight - 5'd1;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_flight <= 5'd0;
      stale     <= 5'd0;
    end else begin
      in_flight <= in_flight_next;
      if (threshold_load)
        stale <= in_flight_next;
      else if (result_taken && stale != 5'd0)
        stale <= stale - 5'd1;
    end
  end

  assign thresholds_settled = stale == 5'd0;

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

  always_ff @(posedge clk_core) begin
    reset_run <= rst_n ? 3'd0 : reset_run == 3'd7 ? 3'd7 : reset_run + 3'd1;
    if (!rst_n && reset_run == 3'd7)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen) in_flight <= 5'd16);
  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen) !(result_taken && in_flight == 5'd0));

endmodule
