// Slot timer, output-queue credits and the merge of the slice summaries.
module cvo_result_merge
  import cvo_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       slot_ready,       // channel copies, at most a few cycles old
  output logic [7:0]       slot_go_out,      // to the channel registers
  input  logic             result_taken,     // registered res_ handshake

  input  logic [7:0]       summary_valid,
  input  logic [7:0][20:0] summary_best,
  input  logic [7:0][20:0] summary_second,
  input  logic [7:0][2:0]  summary_dx,
  input  logic [7:0][2:0]  summary_dy,
  input  logic [7:0]       summary_edge,
  input  logic [7:0][4:0]  summary_stripe,

  output logic             merged_valid,
  output logic [20:0]      merged_best,
  output logic [20:0]      merged_second,
  output logic [2:0]       merged_dx,
  output logic [2:0]       merged_dy,
  output logic             merged_edge,
  output logic [4:0]       merged_stripe,
  output logic [2:0]       merged_slice
);

  localparam int PHASE_STEP  = SLOT_PERIOD / SLICES;
  localparam int PHASE_BITS  = $clog2(SLOT_PERIOD);
  localparam int QUEUE_DEPTH = 16;

  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] phase_next;
  logic [7:0]            turn;               // slice whose phase this is, if any
  logic [4:0]            free_credits;
  logic [7:0]            go;

  logic                  merge_clk;
  logic [20:0]           select_best;
  logic [20:0]           select_second;
  logic [2:0]            select_dx;
  logic [2:0]            select_dy;
  logic                  select_edge;
  logic [4:0]            select_stripe;
  logic [2:0]            select_slice;

  // SLOT TIMER
  assign phase_next = (phase == PHASE_BITS'(SLOT_PERIOD - 1)) ? '0 : phase + 1'b1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= '0;
      turn  <= 8'd1;
    end else begin
      phase <= phase_next;
      for (int k = 0; k < 8; k++)
        turn[k] <= phase_next == PHASE_BITS'(k * PHASE_STEP);
    end
  end

  // A slot pulse takes one queue credit, so a started pixel always finds room in the queue.
  assign go = turn & slot_ready & {8{free_credits != 5'd0}};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_go_out  <= 8'd0;
      free_credits <= 5'(QUEUE_DEPTH);
    end else begin
      slot_go_out <= go;
      if (go != 8'd0 && !result_taken)
        free_credits <= free_credits - 5'd1;
      else if (go == 8'd0 && result_taken)
        free_credits <= free_credits + 5'd1;
    end
  end

  // MERGE
  always_comb begin
    select_best   = '0;
    select_second = '0;
    select_dx     = '0;
    select_dy     = '0;
    select_edge   = 1'b0;
    select_stripe = '0;
    select_slice  = '0;
    for (int k = 0; k < 8; k++) begin
      if (summary_valid[k]) begin
        select_best   = select_best   | summary_best[k];
        select_second = select_second | summary_second[k];
        select_dx     = select_dx     | summary_dx[k];
        select_dy     = select_dy     | summary_dy[k];
        select_edge   = select_edge   | summary_edge[k];
        select_stripe = select_stripe | summary_stripe[k];
        select_slice  = select_slice  | 3'(k);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      merged_valid <= 1'b0;
    else
      merged_valid <= summary_valid != 8'd0;
  end

  cvo_clock_gate u_merge_gate (
    .clk        (clk_core),
    .enable     (summary_valid != 8'd0),
    .test_enable(scan_en),
    .gated_clk  (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merged_best   <= select_best;
    merged_second <= select_second;
    merged_dx     <= select_dx;
    merged_dy     <= select_dy;
    merged_edge   <= select_edge;
    merged_stripe <= select_stripe;
    merged_slice  <= select_slice;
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

  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen) $countones(turn) <= 1);
  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen) $countones(summary_valid) <= 1);
  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen) free_credits <= 5'(QUEUE_DEPTH));
  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen) !(result_taken && free_credits == 5'(QUEUE_DEPTH)));

endmodule
