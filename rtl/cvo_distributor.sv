// Feature distributor: input buffers, credit arbiter and the bus to the slices.
module cvo_distributor (
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  ready_rst_n,
  input  logic                  scan_en,

  input  logic                  feat0_valid,
  output logic                  feat0_ready,
  input  logic [255:0]          feat0_data,
  input  logic [2:0]            feat0_slice,
  input  logic [4:0]            feat0_stripe,
  input  logic                  feat0_last,

  input  logic                  feat1_valid,
  output logic                  feat1_ready,
  input  logic [255:0]          feat1_data,
  input  logic [2:0]            feat1_slice,
  input  logic [4:0]            feat1_stripe,
  input  logic                  feat1_last,

  input  logic [7:0]            credit_frame0,   // one pulse per returned credit
  input  logic [7:0]            credit_frame1,

  input  logic [10:0]           width,
  input  logic [10:0]           height,

  output logic [7:0]            issue_valid,     // west bus register, seen by the frame tracker
  output logic                  issue_frame,
  output logic [4:0]            issue_stripe,
  output logic                  beats_waiting,

  output logic [7:0]            bus_valid,
  output logic                  bus_frame,
  output logic                  bus_last,
  output logic [4:0]            bus_stripe,
  output logic [255:0]          bus_data,
  output logic [10:0]           cfg_width,
  output logic [10:0]           cfg_height
);

  logic         head0_valid;
  logic [255:0] head0_data;
  logic [2:0]   head0_slice;
  logic [4:0]   head0_stripe;
  logic         head0_last;
  logic         head1_valid;
  logic [255:0] head1_data;
  logic [2:0]   head1_slice;
  logic [4:0]   head1_stripe;
  logic         head1_last;

  logic [7:0][2:0] credit0;          // frame-0 queue, up to 4 beats
  logic [7:0][1:0] credit1;          // frame-1 write buffer, up to 2 beats
  logic            eligible0;
  logic            eligible1;
  logic            issue0;
  logic            issue1;
  logic            issue_any;
  logic            last_issue_frame1;
  logic [7:0]      issue_select;

  logic            west_clk;
  logic            mid_clk;
  logic            west_last;
  logic [255:0]    west_data;

  // INPUT BUFFERS
  cvo_input_buffer u_buffer0 (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .ready_rst_n(ready_rst_n),
    .scan_en    (scan_en),
    .in_valid   (feat0_valid),
    .in_ready   (feat0_ready),
    .in_data    (feat0_data),
    .in_slice   (feat0_slice),
    .in_stripe  (feat0_stripe),
    .in_last    (feat0_last),
    .head_valid (head0_valid),
    .head_data  (head0_data),
    .head_slice (head0_slice),
    .head_stripe(head0_stripe),
    .head_last  (head0_last),
    .pop        (issue0)
  );

  cvo_input_buffer u_buffer1 (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .ready_rst_n(ready_rst_n),
    .scan_en    (scan_en),
    .in_valid   (feat1_valid),
    .in_ready   (feat1_ready),
    .in_data    (feat1_data),
    .in_slice   (feat1_slice),
    .in_stripe  (feat1_stripe),
    .in_last    (feat1_last),
    .head_valid (head1_valid),
    .head_data  (head1_data),
    .head_slice (head1_slice),
    .head_stripe(head1_stripe),
    .head_last  (head1_last),
    .pop        (issue1)
  );

  assign beats_waiting = head0_valid || head1_valid;

  // ARBITER
  // A stream takes part only if its head beat's slice holds a credit for that stream.
  // When both can go, the stream that did not go last time goes.
  assign eligible0 = head0_valid && credit0[head0_slice] != 3'd0;
  assign eligible1 = head1_valid && credit1[head1_slice] != 2'd0;
  assign issue0    = eligible0 && (!eligible1 || last_issue_frame1);
  assign issue1    = eligible1 && (!eligible0 || !last_issue_frame1);
  assign issue_any = issue0 || issue1;

  always_comb begin
    issue_select = 8'd0;
    if (issue0)
      issue_select[head0_slice] = 1'b1;
    if (issue1)
      issue_select[head1_slice] = 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      last_issue_frame1 <= 1'b0;
    else if (issue_any)
      last_issue_frame1 <= issue1;
  end

  // CREDIT COUNTERS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit0 <= '0;
      credit1 <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (credit_frame0[k] && !(issue0 && issue_select[k]))
          credit0[k] <= credit0[k] + 3'd1;
        else if (!credit_frame0[k] && issue0 && issue_select[k])
          credit0[k] <= credit0[k] - 3'd1;

        if (credit_frame1[k] && !(issue1 && issue_select[k]))
          credit1[k] <= credit1[k] + 2'd1;
        else if (!credit_frame1[k] && issue1 && issue_select[k])
          credit1[k] <= credit1[k] - 2'd1;
      end
    end
  end

  // WEST BUS REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      issue_valid <= 8'd0;
    else
      issue_valid <= issue_select;
  end

  cvo_clock_gate u_west_gate (
    .clk        (clk_core),
    .enable     (issue_any),
    .test_enable(scan_en),
    .gated_clk  (west_clk)
  );

  always_ff @(posedge west_clk) begin
    issue_frame  <= issue1;
    issue_stripe <= issue1 ? head1_stripe : head0_stripe;
    west_last    <= issue1 ? head1_last   : head0_last;
    west_data    <= issue1 ? head1_data   : head0_data;
  end

  // MID-CHANNEL BUS REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      bus_valid <= 8'd0;
    else
      bus_valid <= issue_valid;
  end

  cvo_clock_gate u_mid_gate (
    .clk        (clk_core),
    .enable     (issue_valid != 8'd0),
    .test_enable(scan_en),
    .gated_clk  (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    bus_frame  <= issue_frame;
    bus_stripe <= issue_stripe;
    bus_last   <= west_last;
    bus_data   <= west_data;
  end

  // FRAME SIZE TO THE SLICES
  always_ff @(posedge clk_core) begin
    cfg_width  <= width;
    cfg_height <= height;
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

  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen) $countones(issue_select) <= 1);
  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen) !(issue0 && issue1));

endmodule
