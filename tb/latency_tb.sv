`timescale 1ns / 1ps

module latency_tb;

  import cvo_tb_pkg::*;

  localparam int CASE_WORDS = 1 << 16;
  localparam int MAX_BEATS  = 1 << 14;
  localparam int MAX_PIXELS = 58 * 64;

  // SETTINGS
  string case_file;
  int    limit;             // cycles allowed from a pixel's last SRAM read to res_data
  int    cycle_limit;

  initial begin
    if (!$value$plusargs("case=%s", case_file)) case_file = "tests/cases/latency.hex";
    if (!$value$plusargs("limit=%d", limit)) limit = 18;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 0;
  end

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  int   edge_count = 0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #1.0 clk_fabric = ~clk_fabric;
  end

  always @(posedge clk_core) edge_count <= edge_count + 1;

  // DUT
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         feat_valid [2] = '{1'b0, 1'b0};
  logic [255:0] feat_data [2];
  logic [2:0]   feat_slice [2];
  logic [4:0]   feat_stripe [2];
  logic         feat_last [2];
  logic         feat0_ready;
  logic         feat1_ready;
  logic         res_valid;
  logic [31:0]  res_data;
  logic [2:0]   res_slice;
  logic [4:0]   res_stripe;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = 8'd0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = 32'd0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [17:0]  scan_out;

  // BUS READY
  // The block is the only slave, so HREADY is its own ready during its data
  // phases and high from the default slave otherwise.
  logic ahb_hready;
  logic data_phase = 1'b0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge clk_fabric) begin
    if (ahb_hready) data_phase <= ahb_hsel && ahb_htrans[1];
  end

  cvo_top dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .feat0_valid  (feat_valid[0]),
    .feat0_ready  (feat0_ready),
    .feat0_data   (feat_data[0]),
    .feat0_slice  (feat_slice[0]),
    .feat0_stripe (feat_stripe[0]),
    .feat0_last   (feat_last[0]),
    .feat1_valid  (feat_valid[1]),
    .feat1_ready  (feat1_ready),
    .feat1_data   (feat_data[1]),
    .feat1_slice  (feat_slice[1]),
    .feat1_stripe (feat_stripe[1]),
    .feat1_last   (feat_last[1]),
    .res_valid    (res_valid),
    .res_ready    (1'b1),
    .res_data     (res_data),
    .res_slice    (res_slice),
    .res_stripe   (res_stripe),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (3'b010),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_in      (18'd0),
    .scan_out     (scan_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0)
  );

  // PROBES
  // sram_enable, sram_write and sram_address of every slice, from the macro
  // instances found in the netlist, in netlist order, and slot_go and
  // sum_valid at every slice's pins
  `include "latency_probes.svh"

  // ERRORS
  // The run stops at the tenth error.
  int errors = 0;
  bit finishing = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("latency: ERROR at edge %0d: %s", edge_count, message);
    if (errors == 10 && !finishing) finish_run();
  endfunction

  // CASE
  logic [39:0] case_mem [CASE_WORDS];
  int width;
  int height;
  int pattern [8];
  int seed [8];
  int ratio;
  int margin;
  int job_count = 0;
  int job_slice [8];
  int job_frame [8];
  int job_stripe [8];
  int expected_base [8];     // case word of the slice's first result
  int expected_count [8];
  int slice_job [8];         // job of a slice, or -1

  function automatic int columns(input int stripe, input int frame);
    return row_last(width, stripe, frame) - row_first(width, stripe, frame) + 1;
  endfunction

  // Each slice takes at most one stripe, so its global rows start at 0
  task automatic read_case();
    int p;
    int frames;
    int s0;
    for (int i = 0; i < CASE_WORDS; i++) case_mem[i] = 'x;
    $readmemh(case_file, case_mem);
    if ($isunknown(case_mem[0])) $fatal(1, "latency: FAIL, case %s could not be read", case_file);
    frames = int'(case_mem[0]);
    s0 = int'(case_mem[1]);
    for (int k = 0; k < 8; k++) slice_job[k] = -1;
    p = 2;
    for (int f = 0; f < frames; f++) begin
      if (f == 0) begin
        width  = int'(case_mem[p]);
        height = int'(case_mem[p + 1]);
        ratio  = int'(case_mem[p + 4]);
        margin = int'(case_mem[p + 5]);
      end
      if (int'(case_mem[p]) != width || int'(case_mem[p + 1]) != height || int'(case_mem[p + 4]) != ratio
          || int'(case_mem[p + 5]) != margin || int'(case_mem[p + 8]) != height
          || int'(case_mem[p + 9]) + int'(case_mem[p + 10]) > stripe_count(width)) begin
        $fatal(1, "latency: FAIL, case %s needs every row of frames of one size and one threshold pair", case_file);
      end
      for (int s = int'(case_mem[p + 9]); s < int'(case_mem[p + 9]) + int'(case_mem[p + 10]); s++) begin
        if (slice_job[(s0 + s) % 8] >= 0) $fatal(1, "latency: FAIL, case %s gives a slice two stripes", case_file);
        job_slice[job_count]  = (s0 + s) % 8;
        job_frame[job_count]  = f;
        job_stripe[job_count] = s;
        pattern[job_count]    = int'(case_mem[p + 2]);
        seed[job_count]       = int'(case_mem[p + 3]);
        slice_job[job_slice[job_count]] = job_count;
        job_count++;
      end
      s0 = (s0 + stripe_count(width)) % 8;
      p += 11;
    end
    for (int k = 0; k < 8; k++) begin
      expected_base[k] = p + 1;
      expected_count[k] = 0;
      if (slice_job[k] >= 0) begin
        expected_count[k] = height * columns(job_stripe[slice_job[k]], 0);
        if (expected_count[k] > MAX_PIXELS || height > 64) $fatal(1, "latency: FAIL, case too large");
        if (int'(case_mem[p]) < expected_count[k]) $fatal(1, "latency: FAIL, case %s is short", case_file);
      end
      p += 1 + int'(case_mem[p]);
    end
  endtask

  // REGISTER PORT
  task automatic ahb_access(input logic [7:0] address, input bit write, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    @(posedge clk_fabric);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    do @(posedge clk_fabric); while (ahb_hready !== 1'b1);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    do @(posedge clk_fabric); while (ahb_hready !== 1'b1);
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) fail($sformatf("AHB ERROR response at address %02h", address));
  endtask

  task automatic commit_case();
    logic [31:0] status;
    ahb_access(8'h0C, 1'b1, 32'(ratio), status);
    ahb_access(8'h10, 1'b1, 32'(margin), status);
    ahb_access(8'h14, 1'b1, (32'(height) << 16) | 32'(width), status);
    ahb_access(8'h04, 1'b1, 32'd1, status);
    for (int poll = 0; poll < 200; poll++) begin
      ahb_access(8'h08, 1'b0, 32'd0, status);
      if (status[0] === 1'b0) return;
    end
    $fatal(1, "latency: FAIL, commit of the frame size still busy, STATUS %h", status);
  endtask

  // FEEDER
  // Both streams go row by row and column by column over every stripe, so
  // the stripes are interleaved beat by beat. A frame-1 row waits for the
  // frame-0 row five above it, and a frame-0 row for the frame-1 row three
  // below it, as the interface note orders.
  int beat_count [2];
  int beat_job [2][MAX_BEATS];
  int beat_row [2][MAX_BEATS];
  int beat_column [2][MAX_BEATS];
  bit beat_last [2][MAX_BEATS];
  int rows_done [2][8];       // rows of a job accepted in full, per stream

  task automatic plan_beats();
    int rows;
    for (int stream = 0; stream < 2; stream++) begin
      rows = height;
      beat_count[stream] = 0;
      for (int r = 0; r < rows; r++) begin
        for (int c = 0; c < 64; c++) begin
          for (int j = 0; j < job_count; j++) begin
            if (beat_count[stream] == MAX_BEATS) $fatal(1, "latency: FAIL, too many beats for the bench");
            if (c < columns(job_stripe[j], stream)) begin
              beat_job[stream][beat_count[stream]]    = j;
              beat_row[stream][beat_count[stream]]    = r;
              beat_column[stream][beat_count[stream]] = row_first(width, job_stripe[j], stream) + c;
              beat_last[stream][beat_count[stream]]   = c == columns(job_stripe[j], stream) - 1;
              beat_count[stream]++;
            end
          end
        end
      end
      for (int j = 0; j < 8; j++) rows_done[stream][j] = 0;
    end
  endtask

  function automatic bit may_offer(input int stream, input int n);
    int j;
    int r;
    int needed;
    j = beat_job[stream][n];
    r = beat_row[stream][n];
    if (stream == 1) return r < 5 || rows_done[0][j] >= r - 4;
    needed = r + 3 < height - 1 ? r + 3 : height - 1;
    return rows_done[1][j] >= needed + 1;
  endfunction

  task automatic feed(input int stream);
    int n;
    int j;
    bit ready;
    n = 0;
    while (n < beat_count[stream]) begin
      @(posedge clk_core);
      ready = stream == 0 ? feat0_ready : feat1_ready;
      if (feat_valid[stream] && ready) begin
        if (beat_last[stream][n]) rows_done[stream][beat_job[stream][n]]++;
        n++;
      end
      #0.1;
      feat_valid[stream] = 1'b0;
      if (n < beat_count[stream] && may_offer(stream, n)) begin
        j = beat_job[stream][n];
        feat_valid[stream]  = 1'b1;
        feat_slice[stream]  = 3'(job_slice[j]);
        feat_stripe[stream] = 5'(job_stripe[j]);
        feat_last[stream]   = beat_last[stream][n];
        feat_data[stream]   = beat_data(pattern[j], seed[j], job_frame[j], stream, beat_row[stream][n],
                                        beat_column[stream][n]);
      end
    end
  endtask

  // ROW STORES
  // The store that holds frame-1 row g is learnt from the writes: the n-th
  // write of a slice carries its n-th frame-1 beat, at address c - 58s + 3.
  int row_store [8][64];      // macro in netlist order that holds each frame-1 row
  int writes_seen [8];

  task automatic note_write(input int k, input int m, input int address);
    int j;
    int row;
    int column;
    int count;
    j = slice_job[k];
    if (j < 0) begin
      fail($sformatf("slice %0d writes its SRAM without a stripe", k));
      return;
    end
    count  = columns(job_stripe[j], 1);
    row    = writes_seen[k] / count;
    column = row_first(width, job_stripe[j], 1) + writes_seen[k] % count;
    writes_seen[k]++;
    if (address != column - STRIPE_COLS * job_stripe[j] + 3) begin
      fail($sformatf("slice %0d frame-1 row %0d column %0d written at address %0d", k, row, column, address));
    end
    if (row >= 64) begin
      fail($sformatf("slice %0d writes more frame-1 rows than the bench follows", k));
    end else if (row_store[k][row] < 0) begin
      for (int other = row - 7 > 0 ? row - 7 : 0; other < row; other++) begin
        if (row_store[k][other] == m) fail($sformatf("slice %0d rows %0d and %0d share a store", k, other, row));
      end
      if (row >= 8 && row_store[k][row - 8] != m) fail($sformatf("slice %0d row %0d not in the store of row %0d",
                                                                 k, row, row - 8));
      row_store[k][row] = m;
    end else if (row_store[k][row] != m) begin
      fail($sformatf("slice %0d frame-1 row %0d split over two stores", k, row));
    end
  endtask

  // PIXEL STARTS
  // The n-th slot_go pulse of a slice starts its n-th pixel, and its n-th
  // sum_valid pulse and result belong to that pixel.
  int go_count [8];
  int go_edge [8][MAX_PIXELS];
  int results_seen [8];
  int summary_count [8];
  int summary_edge [8][MAX_PIXELS];

  // CANDIDATE READS
  // The next pulse may come on the edge before the last read of the previous
  // pixel, and a read follows its own pulse by at least two edges, so a read
  // is charged to the latest pixel whose pulse came two or more edges before
  // it. A read must lie inside the frame and inside the pixel's window, and
  // every candidate inside the frame must be among the pixel's reads. A pixel
  // that reads in all 49 slots must read each candidate inside the frame in
  // its own slot, in scan order (dy outer, dx inner). The reads of the other
  // slots may go to any position inside the frame and the window.
  localparam int READ_LEAD = 2;

  int read_pixel [8];                        // pixel of the latest read, or -1
  int read_count [8][MAX_PIXELS];
  int last_read_edge [8][MAX_PIXELS];
  int slot_mismatch [8][MAX_PIXELS];         // first slot that missed its candidate, or -1
  logic [48:0] candidates_read [8][MAX_PIXELS];
  bit attribution_lost = 1'b0;

  function automatic int pixel_x(input int k, input int q);
    return row_first(width, job_stripe[slice_job[k]], 0) + q % columns(job_stripe[slice_job[k]], 0);
  endfunction

  function automatic int pixel_y(input int k, input int q);
    return q / columns(job_stripe[slice_job[k]], 0);
  endfunction

  function automatic logic [48:0] frame_candidates(input int x, input int y);
    logic [48:0] in_frame;
    for (int index = 0; index < 49; index++) begin
      in_frame[index] = x + index % 7 - 3 >= 0 && x + index % 7 - 3 < width
                      && y + index / 7 - 3 >= 0 && y + index / 7 - 3 < height;
    end
    return in_frame;
  endfunction

  task automatic note_read(input int k, input int m, input int address, input int read_edge);
    int q;
    int x;
    int y;
    int row;
    int column;
    int slot;
    while (read_pixel[k] + 1 < go_count[k] && go_edge[k][read_pixel[k] + 1] + READ_LEAD <= read_edge) begin
      read_pixel[k]++;
    end
    q = read_pixel[k];
    if (q < 0) begin
      fail($sformatf("slice %0d reads store %0d before its first slot_go", k, m));
      attribution_lost = 1'b1;
      return;
    end
    if (results_seen[k] > q) fail($sformatf("slice %0d pixel %0d read after its result", k, q));
    x      = pixel_x(k, q);
    y      = pixel_y(k, q);
    column = address + STRIPE_COLS * job_stripe[slice_job[k]] - 3;
    row    = -1;
    for (int r = y - 3; r <= y + 3; r++) begin
      if (r >= 0 && r < height && row_store[k][r] == m) row = r;
    end
    if (row < 0 || column < 0 || column >= width || column < x - 3 || column > x + 3) begin
      fail($sformatf("slice %0d read store %0d address %0d outside the frame or the window of pixel (%0d, %0d)",
                     k, m, address, x, y));
      attribution_lost = 1'b1;
      return;
    end
    slot = read_count[k][q];
    if (slot < 49 && frame_candidates(x, y) >> slot & 1 && slot_mismatch[k][q] < 0
        && (row != y + slot / 7 - 3 || column != x + slot % 7 - 3)) begin
      slot_mismatch[k][q] = slot;
    end
    candidates_read[k][q][(row - y + 3) * 7 + column - x + 3] = 1'b1;
    read_count[k][q]++;
    last_read_edge[k][q] = read_edge;
  endtask

  // SRAM STROBES
  // Sampled in the middle of a cycle, so they belong to the next rising edge.
  // A slice may write one store and read another in the same cycle.
  always @(negedge clk_core) begin
    int reads;
    int writes;
    for (int k = 0; k < 8; k++) begin
      if (rst_core_n && ($isunknown(slot_go[k]) || $isunknown(sum_valid[k]))) begin
        fail($sformatf("slice %0d slot_go %b sum_valid %b", k, slot_go[k], sum_valid[k]));
        attribution_lost = 1'b1;
      end else if (rst_core_n && slot_go[k]) begin
        if (go_count[k] >= expected_count[k]) begin
          fail($sformatf("slice %0d slot_go beyond its %0d pixels", k, expected_count[k]));
          attribution_lost = 1'b1;
        end else begin
          go_edge[k][go_count[k]] = edge_count + 1;
          go_count[k]++;
        end
      end
      if (rst_core_n && sum_valid[k] === 1'b1 && summary_count[k] < MAX_PIXELS) begin
        summary_edge[k][summary_count[k]] = edge_count;
        summary_count[k]++;
      end

      reads  = 0;
      writes = 0;
      for (int m = 0; m < 8; m++) begin
        if (rst_core_n && sram_enable[k][m] !== 1'b0) begin
          if ($isunknown(sram_enable[k][m]) || $isunknown(sram_write[k][m])
              || $isunknown(sram_address[k][6 * m +: 6])) begin
            fail($sformatf("slice %0d SRAM %0d enable %b write %b address %b", k, m, sram_enable[k][m],
                           sram_write[k][m], sram_address[k][6 * m +: 6]));
            attribution_lost = 1'b1;
          end else if (sram_write[k][m]) begin
            writes++;
            note_write(k, m, int'(sram_address[k][6 * m +: 6]));
          end else begin
            reads++;
            note_read(k, m, int'(sram_address[k][6 * m +: 6]), edge_count + 1);
          end
        end
      end
      if (reads > 1 || writes > 1) begin
        fail($sformatf("slice %0d enables %0d reads and %0d writes in one cycle: %b", k, reads, writes,
                       sram_enable[k]));
        attribution_lost = 1'b1;
      end
    end
  end

  // PIXEL CLASSES
  // By the frame edges that cut the pixel's window. A window cut at the bottom
  // or the right loses candidate 48, the last of the scan order.
  localparam int CLASSES = 5;
  localparam int INTERIOR = 0;
  localparam int TOP_LEFT = 1;
  localparam int BOTTOM = 2;
  localparam int RIGHT = 3;
  localparam int CORNER = 4;

  function automatic int pixel_class(input int x, input int y);
    bit horizontal;
    bit vertical;
    horizontal = x < 3 || x + 3 >= width;
    vertical   = y < 3 || y + 3 >= height;
    if (horizontal && vertical) return CORNER;
    if (y + 3 >= height) return BOTTOM;
    if (x + 3 >= width) return RIGHT;
    if (horizontal || vertical) return TOP_LEFT;
    return INTERIOR;
  endfunction

  function automatic string class_name(input int c);
    case (c)
      INTERIOR: return "interior";
      TOP_LEFT: return "top or left edge";
      BOTTOM:   return "bottom edge";
      RIGHT:    return "right edge";
      default:  return "corner";
    endcase
  endfunction

  // RESULTS
  // The n-th result of a slice is its n-th pixel, and its data must match the
  // case. The latency of a result counts from its pixel's last SRAM read.
  int results_total = 0;
  int measured = 0;
  int over_limit = 0;
  int largest = -1;
  int largest_class = -1;
  int histogram [64];
  int class_count [CLASSES];
  int class_smallest [CLASSES];
  int class_largest [CLASSES];
  string class_pixel [CLASSES];           // pixel of the largest figure
  int class_summary [CLASSES];            // its summary, in cycles after the last read
  int class_go_lead_low [CLASSES];        // last read after slot_go
  int class_go_lead_high [CLASSES];
  int class_reads_low [CLASSES];
  int class_reads_high [CLASSES];

  always @(negedge clk_core) begin
    int k;
    int q;
    int x;
    int y;
    int c;
    int latency;
    int go_lead;
    int summary;
    logic [48:0] missed;
    logic [39:0] word;
    if (rst_core_n && res_valid === 1'b1) begin
      k = int'(res_slice);
      q = results_seen[k];
      results_total++;
      if ($isunknown(res_data) || $isunknown(res_slice) || $isunknown(res_stripe)) begin
        fail($sformatf("result with unknown bits: data %h slice %b stripe %b", res_data, res_slice, res_stripe));
      end else if (q >= expected_count[k]) begin
        fail($sformatf("slice %0d result %0d beyond the %0d expected", k, q, expected_count[k]));
      end else begin
        word = case_mem[expected_base[k] + q];
        if (res_data !== word[31:0] || res_stripe !== word[36:32]) begin
          fail($sformatf("slice %0d result %0d is %h stripe %0d, expected %h stripe %0d", k, q, res_data,
                         res_stripe, word[31:0], word[36:32]));
        end
        x = pixel_x(k, q);
        y = pixel_y(k, q);
        missed = frame_candidates(x, y) & ~candidates_read[k][q];
        if (q >= go_count[k] || read_count[k][q] == 0) begin
          fail($sformatf("slice %0d result %0d before any read of its pixel", k, q));
        end else if (missed != 0) begin
          fail($sformatf("slice %0d pixel (%0d, %0d) gave its result without reading candidates %b", k, x, y,
                         missed));
        end else if (read_count[k][q] > 49) begin
          fail($sformatf("slice %0d pixel (%0d, %0d) read %0d times", k, x, y, read_count[k][q]));
        end else if (read_count[k][q] == 49 && slot_mismatch[k][q] >= 0) begin
          fail($sformatf("slice %0d pixel (%0d, %0d) read slot %0d away from its candidate", k, x, y,
                         slot_mismatch[k][q]));
        end else begin
          c       = pixel_class(x, y);
          latency = edge_count - last_read_edge[k][q];
          go_lead = last_read_edge[k][q] - go_edge[k][q];
          summary = q < summary_count[k] ? summary_edge[k][q] - last_read_edge[k][q] : -1;
          measured++;
          histogram[latency < 63 ? latency : 63]++;
          class_count[c]++;
          if (latency < class_smallest[c]) class_smallest[c] = latency;
          if (latency > class_largest[c]) begin
            class_largest[c] = latency;
            class_pixel[c]   = $sformatf("slice %0d stripe %0d pixel (%0d, %0d)", k, job_stripe[slice_job[k]], x, y);
            class_summary[c] = summary;
          end
          if (go_lead < class_go_lead_low[c]) class_go_lead_low[c] = go_lead;
          if (go_lead > class_go_lead_high[c]) class_go_lead_high[c] = go_lead;
          if (read_count[k][q] < class_reads_low[c]) class_reads_low[c] = read_count[k][q];
          if (read_count[k][q] > class_reads_high[c]) class_reads_high[c] = read_count[k][q];
          if (latency > largest) begin
            largest       = latency;
            largest_class = c;
          end

          if (latency > limit) begin
            over_limit++;
            fail($sformatf("slice %0d stripe %0d pixel (%0d, %0d), %s, at res_data %0d cycles after the pixel's last SRAM read (summary %0d cycles after it)",
                           k, job_stripe[slice_job[k]], x, y, class_name(c), latency, summary));
          end
        end
      end
      results_seen[k]++;
    end
  end

  // RUN
  function automatic bit all_results();
    for (int k = 0; k < 8; k++) begin
      if (results_seen[k] < expected_count[k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    for (int k = 0; k < 8; k++) begin
      writes_seen[k]   = 0;
      go_count[k]      = 0;
      summary_count[k] = 0;
      read_pixel[k]    = -1;
      results_seen[k]  = 0;
      for (int r = 0; r < 64; r++) row_store[k][r] = -1;
      for (int q = 0; q < MAX_PIXELS; q++) begin
        read_count[k][q]      = 0;
        slot_mismatch[k][q]   = -1;
        candidates_read[k][q] = '0;
      end
    end
    for (int i = 0; i < 64; i++) histogram[i] = 0;
    for (int c = 0; c < CLASSES; c++) begin
      class_count[c]        = 0;
      class_smallest[c]     = 1 << 30;
      class_largest[c]      = -1;
      class_pixel[c]        = "";
      class_summary[c]      = -1;
      class_go_lead_low[c]  = 1 << 30;
      class_go_lead_high[c] = -1;
      class_reads_low[c]    = 1 << 30;
      class_reads_high[c]   = -1;
    end
    #0.01;
    read_case();
    plan_beats();
    if (cycle_limit == 0) begin
      for (int k = 0; k < 8; k++) begin
        if (200 * expected_count[k] + 5000 > cycle_limit) cycle_limit = 200 * expected_count[k] + 5000;
      end
    end
  end

  initial begin
    fork
      begin
        repeat (16) @(posedge clk_core);
        #0.25 rst_core_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk_fabric);
        #0.5 rst_fabric_n = 1'b1;
      end
    join
    repeat (8) @(posedge clk_fabric);
    commit_case();
    fork
      feed(0);
      feed(1);
    join_none
    while (!all_results() && edge_count < cycle_limit) @(posedge clk_core);
    repeat (40) @(posedge clk_core);
    @(negedge clk_core);
    #0.1;
    finish_run();
  end

  function automatic void finish_run();
    string line;
    finishing = 1'b1;
    if (!all_results() && errors < 10) fail($sformatf("%0d results by edge %0d, fewer than expected", results_total,
                                                      edge_count));
    for (int k = 0; k < 8; k++) begin
      if (results_seen[k] > expected_count[k]) fail($sformatf("slice %0d gave %0d results, expected %0d", k,
                                                              results_seen[k], expected_count[k]));
    end
    for (int c = 0; c < CLASSES; c++) begin
      if (class_count[c] == 0 && errors < 10) fail($sformatf("no result of a %s pixel", class_name(c)));
    end
    line = "";
    for (int i = 0; i < 64; i++) begin
      if (histogram[i] != 0) line = {line, $sformatf(" %0d cycles: %0d", i, histogram[i])};
    end
    $display("latency: %0d x %0d frames, %0d results, %0d measured:%s", width, height, results_total, measured, line);
    for (int c = 0; c < CLASSES; c++) begin
      if (class_count[c] != 0) begin
        $display("latency: %s, %0d results, %0d to %0d cycles, largest at %s (summary %0d cycles after the read), last read %0d to %0d cycles after slot_go, %0d to %0d reads",
                 class_name(c), class_count[c], class_smallest[c], class_largest[c], class_pixel[c], class_summary[c],
                 class_go_lead_low[c], class_go_lead_high[c], class_reads_low[c], class_reads_high[c]);
      end
    end
    if (errors == 0 && !attribution_lost) begin
      $display("latency: PASS cvo_top %0d x %0d, largest %0d cycles from a pixel's last SRAM read to res_data, %s at %s, over %0d results (limit %0d)",
               width, height, largest, class_name(largest_class), class_pixel[largest_class], measured, limit);
      $finish;
    end
    $fatal(1, "latency: FAIL cvo_top %0d x %0d, %0d errors, %0d over the limit, largest %0d cycles (limit %0d)",
           width, height, errors, over_limit, largest, limit);
  endfunction

endmodule
