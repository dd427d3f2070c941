// Signed INT8 dot product of the frame-0 pixel and one frame-1 candidate.
module cvo_dot_array #(
  parameter int DOT_CHANNELS = cvo_pkg::DOT_CHANNELS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_half,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_excluded,
  input  logic [5:0]         in_index,
  input  logic [255:0]       in_pixel,
  input  logic [255:0]       in_candidate,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic               out_excluded,
  output logic [5:0]         out_index,
  output logic signed [20:0] out_score
);

  localparam int GROUP_SIZE  = 8;                          // products per first-stage tree
  localparam int GROUPS      = DOT_CHANNELS / GROUP_SIZE;
  localparam int GROUP_ROWS  = 5 * GROUP_SIZE;             // four Booth rows and one sign row a product

  // Each Booth row is taken as unsigned with its top bit inverted, which adds
  // 256 times its weight. The sum of these offsets over all rows is removed
  // once by a constant.
  localparam logic [20:0] ROW_OFFSET = 21'(-21760 * DOT_CHANNELS);

  typedef logic [20:0] row_t;

  function automatic int rows_after(int rows, int levels);
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int levels_for(int rows);
    int levels = 0;
    while (rows > 2) begin
      rows = rows - rows / 3;
      levels++;
    end
    return levels;
  endfunction

  // Stage 1 stops three levels short of two rows, four at 16 channels where
  // the half select adds delay. Stage 2 finishes the groups and merges them.
  localparam int GROUP_LEVELS = levels_for(GROUP_ROWS) - ((DOT_CHANNELS == 16) ? 4 : 3);
  localparam int GROUP_OUT    = rows_after(GROUP_ROWS, GROUP_LEVELS);
  localparam int MERGE_ROWS   = GROUPS * GROUP_OUT + 1;                 // partial sums and the offset
  localparam int MERGE_LEVELS = levels_for(MERGE_ROWS);

  // Radix-4 Booth rows of one signed 8x8 product, multiplier b and
  // multiplicand a. The negate bit of each digit goes into an unused low bit
  // of the next row, and the last one into a row of its own.
  function automatic void booth_rows(input logic [7:0] a, input logic [7:0] b, output row_t rows [5]);
    logic [8:0]  multiplicand;
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic [3:0]  negate;
    logic [8:0]  product [4];
    multiplicand = {a[7], a};
    for (int digit = 0; digit < 4; digit++) begin
      triplet        = {b[2*digit + 1], b[2*digit], (digit == 0) ? 1'b0 : b[2*digit - 1]};
      one            = triplet[1] ^ triplet[0];
      two            = (triplet == 3'b100) || (triplet == 3'b011);
      negate[digit]  = triplet[2];
      product[digit] = ({9{one}} & multiplicand) | ({9{two}} & {multiplicand[7:0], 1'b0});
      product[digit] = product[digit] ^ {9{negate[digit]}};
      product[digit][8] = !product[digit][8];
    end
    rows[0] = row_t'(product[0]);
    rows[1] = row_t'({product[1], 1'b0, negate[0]});
    rows[2] = row_t'({product[2], 1'b0, negate[1], 2'b00});
    rows[3] = row_t'({product[3], 1'b0, negate[2], 4'b0000});
    rows[4] = row_t'({negate[3], 6'b000000});
  endfunction

  // PIPELINE CONTROL
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       emit1;
  logic       emit2;
  logic       emit3;
  logic       add_half1;
  logic       add_half2;
  logic       add_half3;
  logic [8:0] side1;                  // first, last, excluded, index
  logic [8:0] side2;
  logic [8:0] side3;
  logic       gated_clk1;
  logic       gated_clk2;
  logic       gated_clk3;
  logic       gated_clk4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1    <= 1'b0;
      valid2    <= 1'b0;
      valid3    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1    <= in_valid;
      valid2    <= valid1;
      valid3    <= valid2;
      out_valid <= valid3 && emit3;
    end
  end

  // STAGE 1: BOOTH ROWS AND GROUP TREES
  logic [7:0] pixel     [DOT_CHANNELS];
  logic [7:0] candidate [DOT_CHANNELS];
  row_t       group_total [GROUPS][GROUP_OUT];
  row_t       group_sum   [GROUPS][GROUP_OUT];

  // Half select
  always_comb begin
    for (int channel = 0; channel < DOT_CHANNELS; channel++) begin
      if (DOT_CHANNELS == 16 && in_half) begin
        pixel[channel]     = in_pixel[8*(channel + 16) +: 8];
        candidate[channel] = in_candidate[8*(channel + 16) +: 8];
      end else begin
        pixel[channel]     = in_pixel[8*channel +: 8];
        candidate[channel] = in_candidate[8*channel +: 8];
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    row_t leaves [GROUP_ROWS];

    for (genvar member = 0; member < GROUP_SIZE; member++) begin : g_product
      row_t rows [5];

      always_comb begin
        booth_rows(candidate[GROUP_SIZE*group + member], pixel[GROUP_SIZE*group + member], rows);
      end

      for (genvar row = 0; row < 4; row++) begin : g_row
        assign leaves[4*member + row] = rows[row];
      end
      assign leaves[4*GROUP_SIZE + member] = rows[4];
    end

    // Wallace levels of 3:2 counters on whole rows, where bits that are
    // always zero drop out in synthesis
    for (genvar level = 0; level < GROUP_LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(GROUP_ROWS, level);
      row_t source [COUNT];
      row_t result [COUNT - COUNT / 3];

      if (level == 0) begin : g_first
        assign source = leaves;
      end else begin : g_later
        assign source = g_level[level - 1].result;
      end

      for (genvar triple = 0; triple < COUNT / 3; triple++) begin : g_csa
        row_t x;
        row_t y;
        row_t z;
        assign x = source[3*triple];
        assign y = source[3*triple + 1];
        assign z = source[3*triple + 2];
        assign result[2*triple]     = x ^ y ^ z;
        assign result[2*triple + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar rest = 3 * (COUNT / 3); rest < COUNT; rest++) begin : g_pass
        assign result[rest - COUNT / 3] = source[rest];
      end
    end

    assign group_total[group] = g_level[GROUP_LEVELS - 1].result;
  end

  cvo_clock_gate u_gate1 (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (gated_clk1)
  );

  always_ff @(posedge gated_clk1) begin
    group_sum <= group_total;
    emit1     <= DOT_CHANNELS == 32 || in_half;
    add_half1 <= DOT_CHANNELS == 16 && in_half;
    side1     <= {in_first, in_last, in_excluded, in_index};
  end

  // STAGE 2: MERGE OF THE GROUPS
  row_t merge_leaves [MERGE_ROWS];
  row_t merged [2];

  for (genvar group = 0; group < GROUPS; group++) begin : g_merge_input
    for (genvar row = 0; row < GROUP_OUT; row++) begin : g_row
      assign merge_leaves[GROUP_OUT*group + row] = group_sum[group][row];
    end
  end
  assign merge_leaves[GROUPS*GROUP_OUT] = ROW_OFFSET;

  for (genvar level = 0; level < MERGE_LEVELS; level++) begin : g_merge_level
    localparam int COUNT = rows_after(MERGE_ROWS, level);
    row_t source [COUNT];
    row_t result [COUNT - COUNT / 3];

    if (level == 0) begin : g_first
      assign source = merge_leaves;
    end else begin : g_later
      assign source = g_merge_level[level - 1].result;
    end

    for (genvar triple = 0; triple < COUNT / 3; triple++) begin : g_csa
      row_t x;
      row_t y;
      row_t z;
      assign x = source[3*triple];
      assign y = source[3*triple + 1];
      assign z = source[3*triple + 2];
      assign result[2*triple]     = x ^ y ^ z;
      assign result[2*triple + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar rest = 3 * (COUNT / 3); rest < COUNT; rest++) begin : g_pass
      assign result[rest - COUNT / 3] = source[rest];
    end
  end

  cvo_clock_gate u_gate2 (
    .clk        (clk),
    .enable     (valid1),
    .test_enable(scan_en),
    .gated_clk  (gated_clk2)
  );

  always_ff @(posedge gated_clk2) begin
    merged    <= g_merge_level[MERGE_LEVELS - 1].result;
    emit2     <= emit1;
    add_half2 <= add_half1;
    side2     <= side1;
  end

  // STAGE 3: CARRY-PROPAGATE ADD
  logic signed [20:0] partial;

  cvo_clock_gate u_gate3 (
    .clk        (clk),
    .enable     (valid2),
    .test_enable(scan_en),
    .gated_clk  (gated_clk3)
  );

  always_ff @(posedge gated_clk3) begin
    partial   <= merged[0] + merged[1];
    emit3     <= emit2;
    add_half3 <= add_half2;
    side3     <= side2;
  end

  // STAGE 4: HALF ACCUMULATION AND OUTPUT
  // At 16 channels the first half's sum waits in the output register and is
  // added to the second half's sum in the next cycle.
  cvo_clock_gate u_gate4 (
    .clk        (clk),
    .enable     (valid3),
    .test_enable(scan_en),
    .gated_clk  (gated_clk4)
  );

  always_ff @(posedge gated_clk4) begin
    out_score <= add_half3 ? partial + out_score : partial;
    {out_first, out_last, out_excluded, out_index} <= side3;
  end

endmodule
