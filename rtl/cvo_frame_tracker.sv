// Frame boundary detection from the beats on the bus and the results taken.
module cvo_frame_tracker
  import cvo_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  beat_valid,      // west bus register
  input  logic        beat_frame,
  input  logic [4:0]  beat_stripe,
  input  logic        beats_waiting,   // beats accepted but not yet on the bus

  input  logic [10:0] width,
  input  logic [10:0] height,
  input  logic        size_load,       // width and height have just changed
  output logic        size_ready,
  input  logic        result_taken,

  output logic        frame_boundary
);

  logic [5:0]       stripes;             // ceil(WIDTH / 58), found after a size load
  logic [10:0]      stripes_end;         // 58 * stripes
  logic             stripes_found;
  logic [10:0]      stripe_offset;
  logic signed [11:0] remaining;
  logic [6:0]       row_limit;
  logic [6:0]       expected;

  logic [2:0]       beat_slice;
  logic             count_valid;
  logic             count_frame;
  logic [2:0]       count_slice;
  logic [4:0]       count_stripe;
  logic [6:0]       count_expected;

  logic [15:0][6:0]  row_beats;          // beats of the open stripe row, by stream and slice
  logic [15:0][10:0] stripe_rows;        // completed rows of the stripe in progress
  logic [15:0]      entry_clk;
  logic [3:0]       entry;
  logic [6:0]       entry_beats;
  logic [10:0]      entry_rows;
  logic [6:0]       beats_next;
  logic [10:0]      rows_next;
  logic             row_end;
  logic             stripe_end;
  logic [7:0][1:0]  stream_lead;         // frame-1 stripes completed minus frame-0 stripes, per slice
  logic [7:0][15:0] pair_links;          // frame-0 stripes of one frame done on slice k but not on k+1, signed
  logic [7:0]       pair_clk;
  logic             link_up;
  logic             link_down;
  logic [2:0]       previous_slice;
  logic [15:0]      links_up;
  logic [15:0]      links_down;
  logic [6:0]       outstanding;         // frame-0 beats not yet answered at res_
  logic             rows_open;
  logic             stripes_open;
  logic             streams_apart;
  logic             frames_split;

  // STRIPES PER FRAME
  // Stepped through the stripe edges after each size load, up to 32 cycles, so no divider is
  // needed. The count is used only when a frame's rows are complete, long after that.
  always_ff @(posedge clk_core) begin
    if (!rst_n || size_load) begin
      stripes       <= 6'd1;
      stripes_end   <= 11'(STRIPE_COLS);
      stripes_found <= 1'b0;
    end else if (!stripes_found) begin
      if (stripes_end >= width) begin
        stripes_found <= 1'b1;
      end else begin
        stripes     <= stripes + 6'd1;
        stripes_end <= stripes_end + 11'(STRIPE_COLS);
      end
    end
  end

  assign size_ready = stripes_found;

  // BEATS PER STRIPE ROW
  // Frame 0 holds columns 58s to 58s+57, frame 1 three more on each side, both cut at the frame edge.
  assign stripe_offset = 11'(beat_stripe) * 11'(STRIPE_COLS);

  always_comb begin
    remaining = $signed({1'b0, width}) - $signed({1'b0, stripe_offset});
    row_limit = 7'd58;
    if (beat_frame) begin
      if (beat_stripe == 5'd0) begin
        row_limit = 7'd61;
      end else begin
        row_limit = 7'd64;
        remaining = remaining + 12'sd3;
      end
    end

    // A stripe beyond the frame counts one beat a row, so the count cannot stall.
    if (remaining <= 12'sd0)
      expected = 7'd1;
    else if (remaining > $signed({5'd0, row_limit}))
      expected = row_limit;
    else
      expected = remaining[6:0];
  end

  // The bus carries at most one beat a cycle, so one set of counters serves every slice.
  always_comb begin
    beat_slice = 3'd0;
    for (int k = 0; k < 8; k++)
      if (beat_valid[k])
        beat_slice = 3'(k);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      count_valid <= 1'b0;
    else
      count_valid <= beat_valid != 8'd0;
    count_frame    <= beat_frame;
    count_slice    <= beat_slice;
    count_stripe   <= beat_stripe;
    count_expected <= expected;
  end

  // ROWS AND STRIPES OF EACH SLICE
  // Each count has a clock gate of its own, so that only the entry of the beat's stream and
  // slice loads the shared next value.
  assign entry       = {count_frame, count_slice};
  assign entry_beats = row_beats[entry];
  assign entry_rows  = stripe_rows[entry];
  assign row_end     = count_valid && entry_beats + 7'd1 == count_expected;
  assign stripe_end  = row_end && entry_rows + 11'd1 == height;
  assign beats_next  = row_end ? 7'd0 : entry_beats + 7'd1;
  assign rows_next   = stripe_end ? 11'd0 : row_end ? entry_rows + 11'd1 : entry_rows;

  for (genvar index = 0; index < 16; index++) begin : gen_entry
    cvo_clock_gate u_gate (
      .clk        (clk_core),
      .enable     ((count_valid && entry == 4'(index)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[index])
    );

    logic [6:0]  beats;
    logic [10:0] rows;

    always_ff @(posedge entry_clk[index]) begin
      if (!rst_n) begin
        beats <= 7'd0;
        rows  <= 11'd0;
      end else begin
        beats <= beats_next;
        rows  <= rows_next;
      end
    end

    assign row_beats[index]   = beats;
    assign stripe_rows[index] = rows;
  end

  // STRIPES OF ONE FRAME ON NEIGHBOURING SLICES
  // Stripe s of a frame lies on the slice after that of stripe s-1, whatever the frame's first
  // slice. A frame-0 stripe that has a successor in its frame adds one to its slice's pair
  // count, and one that has a predecessor takes one from the pair count of the slice before.
  // Each slice takes its stripes in order, so a count of zero means that every frame with a
  // stripe done on one slice of the pair has its stripe done on the other.
  assign link_up        = !count_frame && stripe_end && 6'(count_stripe) + 6'd1 < stripes;
  assign link_down      = !count_frame && stripe_end && count_stripe != 5'd0;
  assign previous_slice = count_slice - 3'd1;
  assign links_up       = pair_links[count_slice] + 16'd1;
  assign links_down     = pair_links[previous_slice] - 16'd1;

  for (genvar pair = 0; pair < 8; pair++) begin : gen_pair
    cvo_clock_gate u_gate (
      .clk        (clk_core),
      .enable     ((link_up && count_slice == 3'(pair)) || (link_down && previous_slice == 3'(pair))
                   || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (pair_clk[pair])
    );

    logic [15:0] links;

    always_ff @(posedge pair_clk[pair]) begin
      if (!rst_n)
        links <= 16'd0;
      else if (count_slice == 3'(pair))
        links <= links_up;
      else
        links <= links_down;
    end

    assign pair_links[pair] = links;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      stream_lead <= '0;
    else if (stripe_end)
      stream_lead[count_slice] <= count_frame ? stream_lead[count_slice] + 2'd1
                                              : stream_lead[count_slice] - 2'd1;
  end

  assign rows_open     = row_beats != '0;
  assign stripes_open  = stripe_rows != '0;
  assign streams_apart = stream_lead != '0;
  assign frames_split  = pair_links != '0;

  // OUTSTANDING PIXELS
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      outstanding <= 7'd0;
    else if (beat_valid != 8'd0 && !beat_frame && !result_taken)
      outstanding <= outstanding + 7'd1;
    else if (!(beat_valid != 8'd0 && !beat_frame) && result_taken)
      outstanding <= outstanding - 7'd1;
  end

  // BOUNDARY
  // After a reset nothing has been accepted, so the block is at a boundary from the first cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      frame_boundary <= 1'b1;
    else
      frame_boundary <= !rows_open && !stripes_open && !streams_apart && !frames_split
                        && outstanding == 7'd0 && !count_valid && beat_valid == 8'd0
                        && !beats_waiting;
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

  always_ff @(posedge clk_core) begin
    reset_run <= rst_n ? 3'd0 : reset_run == 3'd7 ? 3'd7 : reset_run + 3'd1;
    if (!rst_n && reset_run == 3'd7)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen) $countones(beat_valid) <= 1);
  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen) !(result_taken && outstanding == 7'd0));

endmodule
