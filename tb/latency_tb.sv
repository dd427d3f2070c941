`timescale 1ns / 1ps

module latency_tb;

  import cvo_tb_pkg::*;

  localparam int CASE_WORDS = 1 << 16;
  localparam int MAX_BEATS  = 1 << 14;
  localparam int MAX_PIXELS = 8 * 58;

  // SETTINGS
  string case_file;
  int    frame0_rows;       // frame-0 rows sent of every stripe
  int    limit;             // cycles allowed from the last candidate's read to res_data
  int    cycle_limit;

  initial begin
    if (!$value$plusargs("case=%s", case_file)) case_file = "tests/cases/latency.hex";
    if (!$value$plusargs("rows=%d", frame0_rows)) frame0_rows = 1;
    if (!$value$plusargs("limit=%d", limit)) limit = 18;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 30000;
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

  // SRAM PORTS
  // sram_enable, sram_write and sram_address of every slice, from the macro
  // instances found in the netlist, in netlist order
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
          || int'(case_mem[p + 5]) != margin || int'(case_mem[p + 8]) != height || int'(case_mem[p + 9]) != 0
          || int'(case_mem[p + 10]) != stripe_count(width)) begin
        $fatal(1, "latency: FAIL, case %s needs whole frames of one size and one threshold pair", case_file);
      end
      for (int s = 0; s < stripe_count(width); s++) begin
        if (job_count == 8) $fatal(1, "latency: FAIL, case %s gives a slice two stripes", case_file);
        job_slice[job_count]  = (s0 + job_count) % 8;
        job_frame[job_count]  = f;
        job_stripe[job_count] = s;
        pattern[job_count]    = int'(case_mem[p + 2]);
        seed[job_count]       = int'(case_mem[p + 3]);
        slice_job[job_slice[job_count]] = job_count;
        job_count++;
      end
      p += 11;
    end
    if (frame0_rows < 1 || frame0_rows > height) $fatal(1, "latency: FAIL, +rows=%0d", frame0_rows);
    for (int k = 0; k < 8; k++) begin
      expected_base[k] = p + 1;
      expected_count[k] = 0;
      if (slice_job[k] >= 0) begin
        expected_count[k] = frame0_rows * columns(job_stripe[slice_job[k]], 0);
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
      rows = stream == 0 ? frame0_rows : (frame0_rows + 3 < height ? frame0_rows + 3 : height);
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

  function automatic int single(input logic [7:0] bits);
    int found = -1;
    for (int m = 0; m < 8; m++) begin
      if (bits[m]) found = found < 0 ? m : 99;
    end
    return found;
  endfunction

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

  // CANDIDATE READS
  // A slice works on one pixel at a time and reads its candidates in scan
  // order, dy outer and dx inner, skipping those outside the frame. The reads
  // of a slice are matched one by one to that order, and each is checked for
  // the store and address of its frame-1 row and column, so every read belongs
  // to exactly one pixel and candidate. The read of candidate 48 (dx = dy = 3)
  // starts the latency. A pixel whose candidate 48 lies outside the frame has
  // no such read and is reported apart.
  int pixel_now [8];                 // pixel and candidate the next read should be
  int candidate_now [8];
  int last_read_edge [8][MAX_PIXELS];
  int last_read_index [8][MAX_PIXELS];
  int final_read_edge [8][MAX_PIXELS];  // read of candidate 48, or -1
  int read_step = -1;                   // cycles between two candidates of a pixel
  int previous_read_edge [8];
  bit attribution_lost = 1'b0;

  function automatic int pixel_x(input int k, input int q);
    return row_first(width, job_stripe[slice_job[k]], 0) + q % columns(job_stripe[slice_job[k]], 0);
  endfunction

  function automatic int pixel_y(input int k, input int q);
    return q / columns(job_stripe[slice_job[k]], 0);
  endfunction

  function automatic bit included(input int x, input int y, input int index);
    int dx;
    int dy;
    dx = index % 7 - 3;
    dy = index / 7 - 3;
    return x + dx >= 0 && x + dx < width && y + dy >= 0 && y + dy < height;
  endfunction

  function automatic void skip_excluded(input int k);
    int x;
    int y;
    while (pixel_now[k] < expected_count[k]) begin
      x = pixel_x(k, pixel_now[k]);
      y = pixel_y(k, pixel_now[k]);
      while (candidate_now[k] < 49 && !included(x, y, candidate_now[k])) candidate_now[k]++;
      if (candidate_now[k] < 49) return;
      pixel_now[k]++;
      candidate_now[k] = 0;
    end
  endfunction

  task automatic note_read(input int k, input int m, input int address, input int read_edge);
    int x;
    int y;
    int q;
    int index;
    int row;
    int column;
    skip_excluded(k);
    q = pixel_now[k];
    index = candidate_now[k];
    if (q >= expected_count[k]) begin
      fail($sformatf("slice %0d reads its SRAM after its last pixel", k));
      attribution_lost = 1'b1;
      return;
    end
    x      = pixel_x(k, q);
    y      = pixel_y(k, q);
    row    = y + index / 7 - 3;
    column = x + index % 7 - 3;
    if (row_store[k][row] != m || address != column - STRIPE_COLS * job_stripe[slice_job[k]] + 3) begin
      fail($sformatf("slice %0d read store %0d address %0d, expected pixel (%0d, %0d) candidate %0d in store %0d address %0d",
                     k, m, address, x, y, index, row_store[k][row],
                     column - STRIPE_COLS * job_stripe[slice_job[k]] + 3));
      attribution_lost = 1'b1;
    end
    if (index > 0 && last_read_index[k][q] == index - 1) begin
      if (read_step < 0) read_step = read_edge - previous_read_edge[k];
      else if (read_edge - previous_read_edge[k] != read_step) begin
        fail($sformatf("slice %0d candidates of pixel %0d read %0d cycles apart, others %0d", k, q,
                       read_edge - previous_read_edge[k], read_step));
      end
    end
    previous_read_edge[k]   = read_edge;
    last_read_edge[k][q]    = read_edge;
    last_read_index[k][q]   = index;
    if (index == 48) final_read_edge[k][q] = read_edge;
    candidate_now[k]++;
    skip_excluded(k);
  endtask

  // SRAM STROBES
  // Sampled in the middle of a cycle, so they belong to the next rising edge
  always @(negedge clk_core) begin
    int m;
    for (int k = 0; k < 8; k++) begin
      m = rst_core_n ? single(sram_enable[k]) : -1;
      if (rst_core_n && $isunknown(sram_enable[k])) begin
        fail($sformatf("slice %0d SRAM enables unknown: %b", k, sram_enable[k]));
        attribution_lost = 1'b1;
      end else if (m > 7) begin
        fail($sformatf("slice %0d enables two SRAMs in one cycle: %b", k, sram_enable[k]));
        attribution_lost = 1'b1;
      end else if (m >= 0 && ($isunknown(sram_write[k][m]) || $isunknown(sram_address[k][6 * m +: 6]))) begin
        fail($sformatf("slice %0d SRAM %0d enabled with write %b address %b", k, m, sram_write[k][m],
                       sram_address[k][6 * m +: 6]));
        attribution_lost = 1'b1;
      end else if (m >= 0 && sram_write[k][m]) begin
        note_write(k, m, int'(sram_address[k][6 * m +: 6]));
      end else if (m >= 0) begin
        note_read(k, m, int'(sram_address[k][6 * m +: 6]), edge_count + 1);
      end
    end
  end

  // RESULTS
  // The n-th result of a slice is its n-th pixel, and its data must match the case.
  int results_seen [8];
  int results_total = 0;
  int measured = 0;
  int largest = -1;
  int histogram [64];
  int unread_count = 0;
  int unread_smallest = 1 << 30;
  int unread_largest = -1;
  int schedule_largest = -1;

  always @(negedge clk_core) begin
    int k;
    int q;
    int latency;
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
        if (pixel_now[k] <= q) begin
          fail($sformatf("slice %0d result %0d before the pixel's last read", k, q));
        end else if (final_read_edge[k][q] >= 0) begin
          latency = edge_count - final_read_edge[k][q];
          measured++;
          histogram[latency < 63 ? latency : 63]++;
          if (latency > largest) largest = latency;
          if (latency > limit) begin
            fail($sformatf("slice %0d result %0d at res_data %0d cycles after its last candidate's read", k, q,
                           latency));
          end
        end else begin
          latency = edge_count - last_read_edge[k][q];
          unread_count++;
          if (latency < unread_smallest) unread_smallest = latency;
          if (latency > unread_largest) unread_largest = latency;
          latency -= read_step * (48 - last_read_index[k][q]);
          if (latency > schedule_largest) schedule_largest = latency;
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
      pixel_now[k]     = 0;
      candidate_now[k] = 0;
      results_seen[k]  = 0;
      for (int r = 0; r < 64; r++) row_store[k][r] = -1;
      for (int q = 0; q < MAX_PIXELS; q++) begin
        final_read_edge[k][q] = -1;
        last_read_index[k][q] = -1;
      end
    end
    for (int i = 0; i < 64; i++) histogram[i] = 0;
    #0.01;
    read_case();
    plan_beats();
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
    if (measured == 0 && errors < 10) fail("no result had its last candidate read");
    line = "";
    for (int i = 0; i < 64; i++) begin
      if (histogram[i] != 0) line = {line, $sformatf(" %0d cycles: %0d", i, histogram[i])};
    end
    $display("latency: %0d results, %0d from the read of candidate 48:%s", results_total, measured, line);
    if (unread_count != 0) begin
      $display("latency: %0d results whose candidate 48 lies outside the frame and is not read: %0d to %0d cycles from their last read, %0d from the slot of candidate 48 in the schedule",
               unread_count, unread_smallest, unread_largest, schedule_largest);
    end
    if (errors == 0 && !attribution_lost) begin
      $display("latency: PASS cvo_top, largest %0d cycles from the last candidate's read to res_data over %0d results (limit %0d)",
               largest, measured, limit);
      $finish;
    end
    $fatal(1, "latency: FAIL cvo_top, %0d errors, largest %0d cycles (limit %0d)", errors, largest, limit);
  endfunction

endmodule
