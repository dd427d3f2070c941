// Bus capture, feeder row checks, frame-0 pixel queue and frame-1 write buffer.
module cvo_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // BUS AND FRAME SIZE
  input  logic         bus_valid,
  input  logic         bus_frame,
  input  logic         bus_last,
  input  logic [4:0]   bus_stripe,
  input  logic [255:0] bus_data,
  input  logic [10:0]  cfg_width,
  input  logic [10:0]  cfg_height,

  // CREDITS AND ERROR
  output logic         credit_frame0,
  output logic         credit_frame1,
  output logic         feeder_error,

  // FRAME-0 QUEUE HEAD
  output logic         pixel_valid,
  output logic [255:0] pixel_data,
  output logic [5:0]   pixel_column,  // column within the stripe
  output logic [1:0]   pixel_left,    // frame columns left of the pixel, up to 3
  output logic [1:0]   pixel_right,
  output logic [1:0]   pixel_above,   // stripe rows above the pixel, up to 3
  output logic [1:0]   pixel_below,
  output logic [3:0]   pixel_row,     // global row, modulo 16
  output logic         pixel_row_end,
  output logic [4:0]   pixel_stripe,
  input  logic         pixel_pop,

  // FRAME-1 WRITE BUFFER HEAD
  output logic         beat_valid,
  output logic [5:0]   beat_address,
  output logic [3:0]   beat_row,      // global row, modulo 16
  output logic         beat_row_end,
  input  logic         beat_write,
  output logic [255:0] write_data
);

  // BUS CAPTURE
  logic         capture_valid;
  logic         capture_frame;
  logic         capture_last;
  logic [4:0]   capture_stripe;
  logic [255:0] capture_data;
  logic         capture_clk;
  logic [10:0]  width;
  logic [10:0]  height;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= bus_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_frame  <= bus_frame;
    capture_last   <= bus_last;
    capture_stripe <= bus_stripe;
    width          <= cfg_width;
    height         <= cfg_height;
  end

  cvo_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (bus_valid),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= bus_data;
  end

  // STRIPE LIMITS
  // The stripe bases are a constant table, which keeps a multiplier out of this path
  logic [11:0] stripe_base [32];
  logic [11:0] columns_right;  // W-1-58s, signed
  logic        beyond_57;
  logic        beyond_60;
  logic [5:0]  right_limit;    // columns_right clamped to 0..60
  logic [5:0]  last_index;     // last column of a frame-0 row

  for (genvar stripe = 0; stripe < 32; stripe++) begin : g_base
    assign stripe_base[stripe] = 12'(stripe * cvo_pkg::STRIPE_COLS);
  end

  assign columns_right = {1'b0, width} + ~stripe_base[capture_stripe];
  assign beyond_57     = columns_right[10:6] != 5'd0 || columns_right[5:0] > 6'd57;
  assign beyond_60     = columns_right[10:6] != 5'd0 || columns_right[5:0] > 6'd60;

  always_comb begin
    if (columns_right[11]) begin
      right_limit = 6'd0;
      last_index  = 6'd0;
    end else begin
      right_limit = beyond_60 ? 6'd60 : columns_right[5:0];
      last_index  = beyond_57 ? 6'd57 : columns_right[5:0];
    end
  end

  // QUEUE AND BUFFER FILL POINTERS
  logic [1:0] queue_fill;
  logic       buffer_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_fill  <= 2'd0;
      buffer_fill <= 1'b0;
    end else if (capture_valid) begin
      if (capture_frame) begin
        buffer_fill <= !buffer_fill;
      end else begin
        queue_fill <= queue_fill + 2'd1;
      end
    end
  end

  // CHECK STAGE
  logic       check_valid;
  logic       check_frame;
  logic       check_last;
  logic [4:0] check_stripe;
  logic [5:0] check_last_index;
  logic [5:0] check_right_limit;
  logic [1:0] check_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_frame       <= capture_frame;
    check_last        <= capture_last;
    check_stripe      <= capture_stripe;
    check_last_index  <= last_index;
    check_right_limit <= right_limit;
    check_entry       <= capture_frame ? {1'b0, buffer_fill} : queue_fill;
  end

  // FRAME-0 ROW COUNT
  logic        open0;
  logic [5:0]  column0;
  logic [10:0] rows_left0;
  logic [1:0]  above0;
  logic [3:0]  row0;
  logic [10:0] rows_left_now0;
  logic [1:0]  above_now0;
  logic        row_end0;
  logic        beat0;

  assign beat0          = check_valid && !check_frame;
  assign row_end0       = column0 == check_last_index;
  assign rows_left_now0 = open0 ? rows_left0 : height - 11'd1;
  assign above_now0     = open0 ? above0 : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open0   <= 1'b0;
      column0 <= 6'd0;
      row0    <= 4'd0;
    end else if (beat0) begin
      if (row_end0) begin
        open0   <= rows_left_now0 != 11'd0;
        column0 <= 6'd0;
        row0    <= row0 + 4'd1;
      end else begin
        open0   <= 1'b1;
        column0 <= column0 + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat0) begin
      if (row_end0) begin
        rows_left0 <= rows_left_now0 - 11'd1;
        above0     <= (above_now0 == 2'd3) ? 2'd3 : above_now0 + 2'd1;
      end else begin
        rows_left0 <= rows_left_now0;
        above0     <= above_now0;
      end
    end
  end

  // FRAME-1 ROW COUNT
  // Positions count from column 58s, so a row of stripe s > 0 starts at -3
  logic        open1;
  logic        row_open1;
  logic [5:0]  position1;
  logic [10:0] rows_left1;
  logic [3:0]  row1;
  logic [5:0]  position_now1;
  logic [10:0] rows_left_now1;
  logic        row_end1;
  logic        beat1;

  assign beat1          = check_valid && check_frame;
  assign position_now1  = row_open1 ? position1 : (check_stripe == 5'd0) ? 6'd0 : -6'd3;
  assign row_end1       = position_now1 == check_right_limit;
  assign rows_left_now1 = open1 ? rows_left1 : height - 11'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open1     <= 1'b0;
      row_open1 <= 1'b0;
      row1      <= 4'd0;
    end else if (beat1) begin
      if (row_end1) begin
        open1     <= rows_left_now1 != 11'd0;
        row_open1 <= 1'b0;
        row1      <= row1 + 4'd1;
      end else begin
        open1     <= 1'b1;
        row_open1 <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat1) begin
      position1  <= position_now1 + 6'd1;
      rows_left1 <= row_end1 ? rows_left_now1 - 11'd1 : rows_left_now1;
    end
  end

  // FEEDER ERROR
  logic row_end;

  assign row_end = check_frame ? row_end1 : row_end0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeder_error <= 1'b0;
    end else if (check_valid && check_last != row_end) begin
      feeder_error <= 1'b1;
    end
  end

  // FRAME-0 TAGS
  logic [5:0] right_span;
  logic [1:0] left_tag;
  logic [1:0] right_tag;
  logic [1:0] below_tag;

  assign right_span = check_right_limit - column0;
  assign left_tag   = (check_stripe != 5'd0 || column0 > 6'd3) ? 2'd3 : column0[1:0];
  assign right_tag  = (right_span > 6'd3) ? 2'd3 : right_span[1:0];
  assign below_tag  = (rows_left_now0 > 11'd3) ? 2'd3 : rows_left_now0[1:0];

  // FRAME-0 QUEUE
  logic [3:0]   queue_valid;
  logic [255:0] queue_data [4];
  logic [5:0]   queue_column [4];
  logic [1:0]   queue_left [4];
  logic [1:0]   queue_right [4];
  logic [1:0]   queue_above [4];
  logic [1:0]   queue_below [4];
  logic [3:0]   queue_row [4];
  logic         queue_row_end [4];
  logic [4:0]   queue_stripe [4];
  logic [1:0]   queue_head;

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic entry_clk;

    cvo_clock_gate u_gate (
      .clk        (clk),
      .enable     (capture_valid && !capture_frame && queue_fill == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [255:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= capture_data;
    end

    assign queue_data[entry] = entry_data;

    always_ff @(posedge clk) begin
      if (beat0 && check_entry == 2'(entry)) begin
        queue_column[entry]  <= column0;
        queue_left[entry]    <= left_tag;
        queue_right[entry]   <= right_tag;
        queue_above[entry]   <= above_now0;
        queue_below[entry]   <= below_tag;
        queue_row[entry]     <= row0;
        queue_row_end[entry] <= row_end0;
        queue_stripe[entry]  <= check_stripe;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 4'd0;
      queue_head  <= 2'd0;
    end else begin
      if (beat0) begin
        queue_valid[check_entry] <= 1'b1;
      end
      if (pixel_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head              <= queue_head + 2'd1;
      end
    end
  end

  assign pixel_valid   = queue_valid[queue_head];
  assign pixel_data    = queue_data[queue_head];
  assign pixel_column  = queue_column[queue_head];
  assign pixel_left    = queue_left[queue_head];
  assign pixel_right   = queue_right[queue_head];
  assign pixel_above   = queue_above[queue_head];
  assign pixel_below   = queue_below[queue_head];
  assign pixel_row     = queue_row[queue_head];
  assign pixel_row_end = queue_row_end[queue_head];
  assign pixel_stripe  = queue_stripe[queue_head];

  // FRAME-1 WRITE BUFFER
  logic [1:0]   buffer_valid;
  logic [255:0] buffer_data [2];
  logic [5:0]   buffer_address [2];
  logic [3:0]   buffer_row [2];
  logic         buffer_row_end [2];
  logic         buffer_head;
  logic         commit;
  logic         commit_entry;

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    logic entry_clk;

    cvo_clock_gate u_gate (
      .clk        (clk),
      .enable     (capture_valid && capture_frame && buffer_fill == 1'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [255:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= capture_data;
    end

    assign buffer_data[entry] = entry_data;

    always_ff @(posedge clk) begin
      if (beat1 && check_entry[0] == 1'(entry)) begin
        buffer_address[entry] <= position_now1 + 6'd3;
        buffer_row[entry]     <= row1;
        buffer_row_end[entry] <= row_end1;
      end
    end
  end

  // The entry stays valid until the cycle its data is at the SRAM pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'd0;
      buffer_head  <= 1'b0;
      commit       <= 1'b0;
    end else begin
      if (beat1) begin
        buffer_valid[check_entry[0]] <= 1'b1;
      end
      if (commit) begin
        buffer_valid[commit_entry] <= 1'b0;
      end
      if (beat_write) begin
        buffer_head <= !buffer_head;
      end
      commit <= beat_write;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write) begin
      commit_entry <= buffer_head;
    end
  end

  assign beat_valid   = buffer_valid[buffer_head];
  assign beat_address = buffer_address[buffer_head];
  assign beat_row     = buffer_row[buffer_head];
  assign beat_row_end = buffer_row_end[buffer_head];
  assign write_data   = buffer_data[commit_entry];

  // CREDIT RETURN
  // Both counters start full, so the whole credit is returned once after reset
  logic [2:0] owed0;
  logic [1:0] owed1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed0         <= 3'd4;
      owed1         <= 2'd2;
      credit_frame0 <= 1'b0;
      credit_frame1 <= 1'b0;
    end else begin
      credit_frame0 <= pixel_pop || owed0 != 3'd0;
      credit_frame1 <= commit || owed1 != 2'd0;
      if (!pixel_pop && owed0 != 3'd0) begin
        owed0 <= owed0 - 3'd1;
      end
      if (!commit && owed1 != 2'd0) begin
        owed1 <= owed1 - 2'd1;
      end
    end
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

  // CREDIT CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && capture_valid) begin
      assert (capture_frame || !queue_valid[queue_fill]);
      assert (!capture_frame || !buffer_valid[buffer_fill]);
    end
  end

endmodule
