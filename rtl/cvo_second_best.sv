// Runner-up search over the score bank, outside the 3x3 neighbourhood of the best match.
module cvo_second_best #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int DOT_CHANNELS = cvo_pkg::DOT_CHANNELS  // timing is the same at 16 and 32
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               done,
  input  logic signed [20:0] best_score,
  input  logic [5:0]         best_index,
  input  logic               pixel_edge,
  input  logic [49*21-1:0]   bank,
  output logic               out_valid,
  output logic signed [20:0] out_best,
  output logic signed [20:0] out_second,
  output logic [2:0]         out_dx,
  output logic [2:0]         out_dy,
  output logic               out_edge
);

  localparam logic signed [20:0] NO_SCORE = 21'sh100000;

  typedef struct packed {
    logic               blocked;  // every score below lies next to the best
    logic signed [20:0] score;
  } node_t;

  typedef struct packed {
    logic [2:0] dy;
    logic [2:0] dx;
    logic [6:0] row_near;
    logic [6:0] column_near;
  } position_t;

  function automatic node_t larger(node_t a, node_t b);
    logic take_a;
    take_a         = !a.blocked && (b.blocked || a.score >= b.score);
    larger.blocked = a.blocked && b.blocked;
    larger.score   = take_a ? a.score : b.score;
  endfunction

  // All six comparisons run in parallel and the near flags join only in the
  // winner select, which keeps the position decode off the comparator path.
  function automatic node_t largest_of_four(node_t a, node_t b, node_t c, node_t d);
    logic       ab;
    logic       ac;
    logic       ad;
    logic       bc;
    logic       bd;
    logic       cd;
    logic [3:0] win;
    ab  = a.score >= b.score;
    ac  = a.score >= c.score;
    ad  = a.score >= d.score;
    bc  = b.score >= c.score;
    bd  = b.score >= d.score;
    cd  = c.score >= d.score;
    win[0] = !a.blocked && (b.blocked || ab) && (c.blocked || ac) && (d.blocked || ad);
    win[1] = !b.blocked && (a.blocked || !ab) && (c.blocked || bc) && (d.blocked || bd);
    win[2] = !c.blocked && (a.blocked || !ac) && (b.blocked || !bc) && (d.blocked || cd);
    win[3] = !d.blocked && (a.blocked || !ad) && (b.blocked || !bd) && (c.blocked || !cd);
    largest_of_four.blocked = a.blocked && b.blocked && c.blocked && d.blocked;
    largest_of_four.score   = ({21{win[0]}} & a.score) | ({21{win[1]}} & b.score)
                            | ({21{win[2]}} & c.score) | ({21{win[3]}} & d.score);
  endfunction

  position_t best_position;
  node_t     leaf [49];
  node_t     level2 [13];
  node_t     level3 [7];
  node_t     level4 [4];
  node_t     level5 [2];
  node_t     level6;
  node_t     held2 [13];
  node_t     held4 [4];
  logic      valid2;
  logic      valid4;
  logic      gated_clk2;
  logic      gated_clk4;
  logic      gated_clk6;

  // FIRST TWO LEVELS
  // Entries next to the best are flagged rather than forced to the lowest
  // score, which keeps the masking out of the 1029 bank bits.
  // Yosys and Verilator disagreed on a constant-function table of packed
  // structs here, so the position is decoded with a plain loop instead.
  always_comb begin
    best_position = '0;
    for (int index = 0; index < 49; index++) begin
      if (best_index == 6'(index)) begin
        best_position.dy = 3'(index / 7);
        best_position.dx = 3'(index % 7);
      end
    end

    for (int line = 0; line < 7; line++) begin
      best_position.row_near[line]    = 4'(best_position.dy) + 4'd1 >= 4'(line) && 4'(best_position.dy) <= 4'(line + 1);
      best_position.column_near[line] = 4'(best_position.dx) + 4'd1 >= 4'(line) && 4'(best_position.dx) <= 4'(line + 1);
    end
  end

  always_comb begin
    for (int entry = 0; entry < 49; entry++) begin
      leaf[entry].blocked = best_position.row_near[entry / 7] && best_position.column_near[entry % 7];
      leaf[entry].score   = bank[21*entry +: 21];
    end

    for (int group = 0; group < 12; group++) begin
      level2[group] = largest_of_four(leaf[4*group], leaf[4*group + 1], leaf[4*group + 2], leaf[4*group + 3]);
    end
    level2[12] = leaf[48];
  end

  // CAPTURE ON DONE
  // The bank and the best are overwritten by the next pixel from the next
  // cycle on. The best fields are held until the next done and go straight
  // to the outputs, so they need no pipeline copies.
  cvo_clock_gate u_gate2 (
    .clk        (clk),
    .enable     (done),
    .test_enable(scan_en),
    .gated_clk  (gated_clk2)
  );

  always_ff @(posedge gated_clk2) begin
    held2    <= level2;
    out_best <= best_score;
    out_dx   <= best_position.dx;
    out_dy   <= best_position.dy;
    out_edge <= pixel_edge;
  end

  // MIDDLE TWO LEVELS
  always_comb begin
    for (int pair = 0; pair < 6; pair++) begin
      level3[pair] = larger(held2[2*pair], held2[2*pair + 1]);
    end
    level3[6] = held2[12];

    for (int pair = 0; pair < 3; pair++) begin
      level4[pair] = larger(level3[2*pair], level3[2*pair + 1]);
    end
    level4[3] = level3[6];
  end

  cvo_clock_gate u_gate4 (
    .clk        (clk),
    .enable     (valid2),
    .test_enable(scan_en),
    .gated_clk  (gated_clk4)
  );

  always_ff @(posedge gated_clk4) begin
    held4 <= level4;
  end

  // LAST TWO LEVELS
  always_comb begin
    level5[0] = larger(held4[0], held4[1]);
    level5[1] = larger(held4[2], held4[3]);
    level6    = larger(level5[0], level5[1]);
  end

  cvo_clock_gate u_gate6 (
    .clk        (clk),
    .enable     (valid4),
    .test_enable(scan_en),
    .gated_clk  (gated_clk6)
  );

  always_ff @(posedge gated_clk6) begin
    out_second <= level6.blocked ? NO_SCORE : level6.score;
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2    <= 1'b0;
      valid4    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid2    <= done;
      valid4    <= valid2;
      out_valid <= valid4;
    end
  end

endmodule
