// Slot readiness, candidate read order and the frame-0 pixel register.
module cvo_window_seq #(
  parameter int DOT_CHANNELS = cvo_pkg::DOT_CHANNELS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SLOT HANDSHAKE
  input  logic         slot_go,
  output logic         slot_ready,

  // FRAME-0 QUEUE HEAD
  input  logic         pixel_valid,
  input  logic [255:0] pixel_data,
  input  logic [5:0]   pixel_column,
  input  logic [1:0]   pixel_left,
  input  logic [1:0]   pixel_right,
  input  logic [1:0]   pixel_above,
  input  logic [1:0]   pixel_below,
  input  logic [3:0]   pixel_row,
  input  logic         pixel_row_end,
  input  logic [4:0]   pixel_stripe,
  output logic         pixel_pop,

  // ROW PROGRESS
  input  logic [3:0]   rows_written,  // frame-1 rows written, modulo 16
  output logic [3:0]   rows_done,     // frame-0 rows done, modulo 16

  // SRAM READS
  output logic [7:0]   read_enable,
  output logic [5:0]   read_address,

  // DOT ARRAY INPUTS
  output logic         dot_valid,
  output logic         dot_half,
  output logic         dot_first,
  output logic         dot_last,
  output logic         dot_excluded,
  output logic [5:0]   dot_index,
  output logic [255:0] dot_pixel,

  output logic [4:0]   sum_stripe
);

  localparam bit TWO_CYCLE = DOT_CHANNELS == 16;

  // SLOT READY
  logic       go;
  logic       pop_pending;
  logic [3:0] row_lead;
  logic       head_ready;

  assign row_lead   = rows_written - pixel_row;
  assign head_ready = pixel_valid && !row_lead[3] && row_lead[2:0] > {1'b0, pixel_below};

  // Held low from the pulse until the pop, so it falls only after slot_go
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go          <= 1'b0;
      pop_pending <= 1'b0;
      slot_ready  <= 1'b0;
    end else begin
      go          <= slot_go;
      pop_pending <= go || (pop_pending && !pixel_pop);
      slot_ready  <= head_ready && !go && !pop_pending;
    end
  end

  // PIXEL CONTEXT
  logic [5:0] column_start;
  logic [2:0] store_start;  // row store of candidate row dy = -3
  logic [2:0] dx_low;
  logic [2:0] dx_high;
  logic [2:0] dy_low;
  logic [2:0] dy_high;
  logic       context_row_end;
  logic [4:0] context_stripe;

  always_ff @(posedge clk) begin
    if (go) begin
      column_start    <= pixel_column;
      store_start     <= pixel_row[2:0] - 3'd3;
      dx_low          <= 3'd3 - 3'(pixel_left);
      dx_high         <= 3'd3 + 3'(pixel_right);
      dy_low          <= 3'd3 - 3'(pixel_above);
      dy_high         <= 3'd3 + 3'(pixel_below);
      context_row_end <= pixel_row_end;
      context_stripe  <= pixel_stripe;
    end
  end

  // CANDIDATE COUNTERS
  logic       active;
  logic       half;
  logic [2:0] dx;          // dx + 3
  logic [2:0] dy;          // dy + 3
  logic [5:0] index;
  logic       excluded;
  logic       final_candidate;
  logic       advance;

  assign excluded        = dx < dx_low || dx > dx_high || dy < dy_low || dy > dy_high;
  assign final_candidate = index == 6'd48;
  assign advance         = !TWO_CYCLE || half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      half   <= 1'b0;
    end else if (go) begin
      active <= 1'b1;
      half   <= 1'b0;
    end else if (active) begin
      half <= TWO_CYCLE && !half;
      if (advance && final_candidate) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      dx    <= 3'd0;
      dy    <= 3'd0;
      index <= 6'd0;
    end else if (active && advance) begin
      index <= index + 6'd1;
      if (dx == 3'd6) begin
        dx <= 3'd0;
        dy <= dy + 3'd1;
      end else begin
        dx <= dx + 3'd1;
      end
    end
  end

  // CLAMPED READ
  // Every slot reads its SRAM, so that a pixel's last read is always its last
  // candidate's. A candidate outside the frame reads the nearest position
  // inside it, which never meets the row being filled, and its cost is masked.
  logic [2:0] dx_read;
  logic [2:0] dy_read;
  logic [2:0] store;
  logic [5:0] address;

  assign dx_read = dx < dx_low ? dx_low : dx > dx_high ? dx_high : dx;
  assign dy_read = dy < dy_low ? dy_low : dy > dy_high ? dy_high : dy;
  assign store   = store_start + dy_read;
  assign address = column_start + 6'(dx_read);

  // READ STAGE
  logic issue_valid;
  logic issue_half;
  logic issue_first;
  logic issue_last;
  logic issue_excluded;
  logic issue_row_end;
  logic [5:0] issue_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 8'd0;
      issue_valid <= 1'b0;
    end else begin
      read_enable <= (active && !half) ? 8'd1 << store : 8'd0;
      issue_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    read_address   <= address;
    issue_half     <= half;
    issue_first    <= index == 6'd0;
    issue_last     <= final_candidate;
    issue_excluded <= excluded;
    issue_row_end  <= final_candidate && context_row_end;
    issue_index    <= index;
  end

  always_ff @(posedge clk) begin
    if (active && final_candidate && !half) begin
      sum_stripe <= context_stripe;
    end
  end

  // ROWS DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_done <= 4'd0;
    end else if (issue_valid && issue_row_end && !issue_half) begin
      rows_done <= rows_done + 4'd1;
    end
  end

  // FETCH STAGE
  // Follows the SRAM's own address register, so the tags meet their read data
  logic       fetch_valid;
  logic       fetch_half;
  logic       fetch_first;
  logic       fetch_last;
  logic       fetch_excluded;
  logic [5:0] fetch_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_half     <= issue_half;
    fetch_first    <= issue_first;
    fetch_last     <= issue_last;
    fetch_excluded <= issue_excluded;
    fetch_index    <= issue_index;
  end

  // DOT ARRAY STAGE
  logic pixel_clk;

  assign pixel_pop = fetch_valid && fetch_first && !fetch_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dot_valid <= 1'b0;
    end else begin
      dot_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    dot_half     <= fetch_half;
    dot_first    <= fetch_first;
    dot_last     <= fetch_last;
    dot_excluded <= fetch_excluded;
    dot_index    <= fetch_index;
  end

  cvo_clock_gate u_pixel_gate (
    .clk        (clk),
    .enable     (pixel_pop),
    .test_enable(scan_en),
    .gated_clk  (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    dot_pixel <= pixel_data;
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

  // SLOT CHECKS
  // A pulse may arrive at the earliest in the cycle of the previous pixel's last candidate
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && go) begin
      assert (!active || (final_candidate && advance));
      assert (pixel_valid && !pop_pending);
    end
  end

endmodule
