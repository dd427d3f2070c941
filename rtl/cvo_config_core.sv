// Core side of the commit and snapshot crossings, result counters and frame size.
module cvo_config_core (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        commit_request,        // clk_fabric
  input  logic [10:0] commit_width,          // fabric held set, stable while the request is high
  input  logic [10:0] commit_height,
  output logic        commit_acknowledge,
  output logic        threshold_load,        // the decision stage takes RATIO and MARGIN from the held set

  input  logic        snapshot_request,      // clk_fabric
  output logic        snapshot_acknowledge,
  output logic [31:0] snapshot_results,      // core held set, stable while the acknowledge is high
  output logic [31:0] snapshot_occluded,
  output logic [8:0]  snapshot_status,
  output logic [10:0] snapshot_width,
  output logic [10:0] snapshot_height,

  input  logic        frame_boundary,
  input  logic        size_ready,            // the frame tracker has derived the stripe count
  input  logic        thresholds_settled,
  input  logic        result_taken,
  input  logic        result_occluded,
  input  logic [7:0]  slice_error,

  output logic [10:0] width,
  output logic [10:0] height,
  output logic        size_load
);

  // Cycles from a load of the thresholds or the size until every user holds the new value
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_APPLY,
    COMMIT_DONE
  } commit_state_t;

  logic          commit_sync;
  logic          snapshot_sync;

  commit_state_t commit_state;
  logic          commit_armed;        // request seen low since the last take
  logic          commit_take;
  logic          size_check;
  logic          size_pending;
  logic          size_apply;
  logic [2:0]    settle_count;
  logic          settled;
  logic          commit_complete;
  logic          pending_clk;
  logic [10:0]   pending_width;
  logic [10:0]   pending_height;
  logic          size_clk;

  logic          snapshot_armed;
  logic          snapshot_take;
  logic          snapshot_clk;

  logic          taken;
  logic          taken_occluded;
  logic [31:0]   result_count;
  logic [31:0]   occluded_count;

  // SYNCHRONIZERS
  cvo_sync u_commit_sync (
    .clk     (clk_core),
    .async_in(commit_request),
    .sync_out(commit_sync)
  );

  cvo_sync u_snapshot_sync (
    .clk     (clk_core),
    .async_in(snapshot_request),
    .sync_out(snapshot_sync)
  );

  // COMMIT
  // The armed flag makes a take follow a rising request. It is set by reset, so a request
  // that is still high after a core reset is taken again.
  assign commit_take     = commit_state == COMMIT_IDLE && commit_sync && commit_armed;
  assign size_apply      = size_pending && frame_boundary;
  assign commit_complete = commit_state == COMMIT_APPLY && !size_check && !size_pending
                           && settle_count == 3'd0 && settled && size_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      commit_state       <= COMMIT_IDLE;
      commit_armed       <= 1'b1;
      commit_acknowledge <= 1'b0;
      threshold_load     <= 1'b0;
      size_load          <= 1'b0;
      size_check         <= 1'b0;
      size_pending       <= 1'b0;
      settle_count       <= 3'd0;
      settled            <= 1'b1;
    end else begin
      threshold_load <= commit_take;
      size_load      <= size_apply;
      settled        <= thresholds_settled;

      if (!commit_sync)
        commit_armed <= 1'b1;
      else if (commit_take)
        commit_armed <= 1'b0;

      if (commit_take || size_apply)
        settle_count <= SETTLE_CYCLES;
      else if (settle_count != 3'd0)
        settle_count <= settle_count - 3'd1;

      size_check <= commit_take;
      if (size_check)
        size_pending <= pending_width != width || pending_height != height;
      else if (size_apply)
        size_pending <= 1'b0;

      case (commit_state)
        COMMIT_IDLE:
          if (commit_take)
            commit_state <= COMMIT_APPLY;
        COMMIT_APPLY:
          // A request that fell meanwhile was cut short by a fabric reset, so no acknowledge is sent.
          if (commit_complete) begin
            if (commit_armed) begin
              commit_state <= COMMIT_IDLE;
            end else begin
              commit_state       <= COMMIT_DONE;
              commit_acknowledge <= 1'b1;
            end
          end
        COMMIT_DONE:
          if (!commit_sync) begin
            commit_state       <= COMMIT_IDLE;
            commit_acknowledge <= 1'b0;
          end
        default:
          commit_state <= COMMIT_IDLE;
      endcase
    end
  end

  // PENDING AND ACTIVE SIZE
  cvo_clock_gate u_pending_gate (
    .clk        (clk_core),
    .enable     (commit_take),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_width  <= commit_width;
    pending_height <= commit_height;
  end

  cvo_clock_gate u_size_gate (
    .clk        (clk_core),
    .enable     (size_apply || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (size_clk)
  );

  always_ff @(posedge size_clk) begin
    if (!rst_n) begin
      width  <= 11'd960;
      height <= 11'd540;
    end else begin
      width  <= pending_width;
      height <= pending_height;
    end
  end

  // COUNTERS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      taken          <= 1'b0;
      taken_occluded <= 1'b0;
      result_count   <= 32'd0;
      occluded_count <= 32'd0;
    end else begin
      taken          <= result_taken;
      taken_occluded <= result_occluded;
      if (taken)
        result_count <= result_count + 32'd1;
      if (taken_occluded)
        occluded_count <= occluded_count + 32'd1;
    end
  end

  // SNAPSHOT
  // Held off during a reset, so that the held set keeps its value until the take after it.
  assign snapshot_take = rst_n && !snapshot_acknowledge && snapshot_sync && snapshot_armed;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      snapshot_armed       <= 1'b1;
      snapshot_acknowledge <= 1'b0;
    end else begin
      if (!snapshot_sync)
        snapshot_armed <= 1'b1;
      else if (snapshot_take)
        snapshot_armed <= 1'b0;

      if (snapshot_take)
        snapshot_acknowledge <= 1'b1;
      else if (!snapshot_sync)
        snapshot_acknowledge <= 1'b0;
    end
  end

  // The held set and the acknowledge change on one edge, and the fabric reads the set only
  // after the acknowledge has passed its synchronizer.
  cvo_clock_gate u_snapshot_gate (
    .clk        (clk_core),
    .enable     (snapshot_take),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_results  <= result_count;
    snapshot_occluded <= occluded_count;
    snapshot_status   <= {frame_boundary, slice_error};
    snapshot_width    <= width;
    snapshot_height   <= height;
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

  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen) !(size_apply && commit_state != COMMIT_APPLY));

endmodule
