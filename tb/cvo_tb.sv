`timescale 1ns / 1ps

module cvo_tb;

  import cvo_tb_pkg::*;

  // REGISTER MAP
  localparam logic [8:0] ID            = 9'h000;
  localparam logic [8:0] CTRL          = 9'h004;
  localparam logic [8:0] STATUS        = 9'h008;
  localparam logic [8:0] RATIO         = 9'h00C;
  localparam logic [8:0] MARGIN        = 9'h010;
  localparam logic [8:0] FRAME_SIZE    = 9'h014;
  localparam logic [8:0] SNAP_RESULTS  = 9'h018;
  localparam logic [8:0] SNAP_OCCLUDED = 9'h01C;
  localparam logic [8:0] SNAP_STATUS   = 9'h020;
  localparam logic [8:0] SNAP_SIZE     = 9'h024;
  localparam logic [8:0] OTHER_SLAVE   = 9'h100;  // second slave on the bus, bit 8 set

  localparam int RESET_WIDTH  = 960;
  localparam int RESET_HEIGHT = 540;
  localparam int RESET_RATIO  = 230;
  localparam int RESET_MARGIN = 1024;

  // FEEDER MODES
  localparam int BEATS  = 0;  // next slice after every beat
  localparam int ROWS   = 1;  // next slice after every row
  localparam int RANDOM_ORDER = 2;

  localparam int CASE_WORDS = 1 << 16;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_JOBS   = 64;
  localparam int TRACK      = 64;   // frame-0 beats a slice can hold unanswered
  localparam int LOG_SIZE   = 1 << 15;
  localparam int COMMANDS   = 64;
  localparam int NO_CAP     = 1 << 30;
  localparam int CTRL_EDGES = 3;      // fabric edges from a CTRL write's address phase to its end

  // CLOCKS
  localparam real FABRIC_PERIOD = 2.0;
  real period_ns;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.37;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // DUT
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         feat0_valid = 1'b0;
  logic         feat0_ready;
  logic [255:0] feat0_data = '0;
  logic [2:0]   feat0_slice = '0;
  logic [4:0]   feat0_stripe = '0;
  logic         feat0_last = 1'b0;
  logic         feat1_valid = 1'b0;
  logic         feat1_ready;
  logic [255:0] feat1_data = '0;
  logic [2:0]   feat1_slice = '0;
  logic [4:0]   feat1_stripe = '0;
  logic         feat1_last = 1'b0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [31:0]  res_data;
  logic [2:0]   res_slice;
  logic [4:0]   res_stripe;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  cvo_top dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .feat0_valid  (feat0_valid),
    .feat0_ready  (feat0_ready),
    .feat0_data   (feat0_data),
    .feat0_slice  (feat0_slice),
    .feat0_stripe (feat0_stripe),
    .feat0_last   (feat0_last),
    .feat1_valid  (feat1_valid),
    .feat1_ready  (feat1_ready),
    .feat1_data   (feat1_data),
    .feat1_slice  (feat1_slice),
    .feat1_stripe (feat1_stripe),
    .feat1_last   (feat1_last),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_slice    (res_slice),
    .res_stripe   (res_stripe),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // RUN STATE
  string test_name;
  int    seed;
  logic [31:0] core_random = 32'h1234_5678;
  logic [31:0] fabric_random = 32'h8765_4321;
  logic [31:0] sequence_random = 32'h0BAD_CAFE;
  int    errors = 0;
  longint cycle = 0;
  longint fabric_cycle = 0;
  realtime fabric_edge = 0.0;             // time of edge fabric_cycle
  longint cycle_limit = 2000000;
  int    dot_channels = 32;
  int    slot_period = 49;
  int    phase_step = 6;

  bit    verbose = 1'b0;
  int    error_lines = 25;                // errors printed

  function automatic void note(input string message);
    if (verbose) $display("[%0t ns] %s", $time, message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_lines) $display("[%0t ns] ERROR %s", $time, message);
  endfunction

  function automatic int next_random(inout logic [31:0] state, input int range);
    state = xorshift(state);
    return int'(state % range);
  endfunction

  // CASE DATA
  logic [39:0] case_mem [CASE_WORDS];
  string case_name = "";
  bit    case_active = 1'b0;
  int    frame_count = 0;
  int    next_s0 = 0;
  int    fr_width [MAX_FRAMES];
  int    fr_height [MAX_FRAMES];
  int    fr_pattern [MAX_FRAMES];
  int    fr_seed [MAX_FRAMES];
  int    fr_ratio [MAX_FRAMES];
  int    fr_margin [MAX_FRAMES];
  int    fr_alt_ratio [MAX_FRAMES];
  int    fr_alt_margin [MAX_FRAMES];
  int    fr_rows [MAX_FRAMES];
  int    fr_first [MAX_FRAMES];
  int    fr_stripes [MAX_FRAMES];

  int    exp_base [8];
  int    exp_count [8];
  int    exp_ptr [8];
  int    exp_before [8][MAX_FRAMES + 1];  // results of a slice in the frames before this one

  int    job_count [8];
  int    job_frame [8][MAX_JOBS];
  int    job_stripe [8][MAX_JOBS];
  int    job_base [8][MAX_JOBS];
  int    slice_rows [8];                  // global rows given to a slice since the core reset

  // FEEDER STATE
  bit    feeder_on = 1'b0;
  int    gate_frame = 0;                  // frames below this one may be sent
  int    gate_stripe = 0;                 // and stripes below this one of gate_frame
  int    mode [2] = '{BEATS, BEATS};
  bit    stripe_first [2] = '{1'b0, 1'b0}; // prefer a slice whose next beat opens a stripe
  bit    follow = 1'b0;                   // frame 1 prefers the slice that frame 0 offers
  int    lead = 5;
  int    gap_percent = 0;
  bit    isolate = 1'b0;
  int    cur_job [2][8];
  int    cur_row [2][8];
  int    cur_col [2][8];
  int    rows_done [2][8];
  int    row_cap [2][8];                  // no row is started beyond this count of rows_done
  int    offered [2];                     // slice of the beat on the port, or -1
  int    turn [2];
  int    accepted0 [8];
  longint accept_time [8][TRACK];
  longint beats_accepted = 0;
  longint first_offer = -1;

  // error injection
  bit    inject = 1'b0;
  int    inject_stream [2];
  int    inject_slice [2];
  int    inject_row [2];
  int    inject_col [2];                  // -1 drops the flag on the last beat of the row
  bit    unchecked [8];

  // coverage of the feeder orders
  longint same_slice_cycles = 0;
  longint early_stripes = 0;
  longint full_lead_rows = 0;

  // RESULT STATE
  int    ready_percent = 100;
  int    stall_length = 0;
  bit    stall_armed = 1'b0;
  int    stall_left = 0;
  int    stalls_done = 0;
  int    pair_phase = 0;                  // 0 first pair only, 1 either, 2 second pair only
  bit    pair_switched = 1'b0;
  bit    phase_check = 1'b0;
  int    phase_ref = -1;
  longint results_total = 0;
  longint delivered = 0;                  // since the core reset
  longint occluded = 0;
  longint occluded_log [LOG_SIZE];
  longint last_result = -1;
  longint last_progress = 0;
  int    latency_min = 1 << 30;
  int    latency_max = 0;
  int    latency_bound = 0;
  bit    prev_res_valid = 1'b0;
  bit    prev_res_ready = 1'b0;
  logic [39:0] prev_res = '0;

  // CORE RESET CONTROL
  bit    core_reset_request = 1'b0;
  bit    core_reset_on_traffic = 1'b0;    // wait for a transfer on every port at the asserting edge
  int    core_reset_wait = 0;
  bit    fabric_with_core = 1'b0;
  bit    core_reset_busy = 1'b0;
  int    core_reset_left = 0;           // 0 while a sequence moves the pin itself
  int    core_release_age = 100;
  int    fabric_release_age = 100;
  int    core_reset_age = 0;
  bit    core_port_defined = 1'b0;    // the result port is defined from the fourth edge of the first core reset
  bit    feed_at_release = 1'b0;

  // FABRIC RESET CONTROL
  bit    fabric_reset_request = 1'b0;
  bit    fabric_reset_busy = 1'b0;
  int    fabric_reset_left = 0;
  int    fabric_reset_age = 0;
  longint fabric_reset_start = -1;
  longint trigger_cycle = -1;             // resets start at this fabric cycle
  int    trigger_kind = 0;                // bit 0 core, bit 1 fabric

  // FRAME GEOMETRY
  function automatic int rows_sent(input int frame, input int stream);
    int rows;
    rows = fr_rows[frame];
    if (stream == 1) rows = (rows + 3 > fr_height[frame]) ? fr_height[frame] : rows + 3;
    return rows;
  endfunction

  function automatic int row_length(input int frame, input int stripe, input int stream);
    return row_last(fr_width[frame], stripe, stream) - row_first(fr_width[frame], stripe, stream) + 1;
  endfunction

  function automatic bit stripe_open(input int frame, input int stripe);
    return frame < gate_frame || (frame == gate_frame && stripe < gate_stripe);
  endfunction

  // Frame, stripe, row and column of result n of a slice, for messages
  function automatic string locate(input int slice, input int n);
    int remaining;
    int pixels;
    int f;
    int s;
    int columns;
    remaining = n;
    for (int j = 0; j < job_count[slice]; j++) begin
      f = job_frame[slice][j];
      s = job_stripe[slice][j];
      columns = row_length(f, s, 0);
      pixels = columns * fr_rows[f];
      if (remaining < pixels) begin
        return $sformatf("frame %0d stripe %0d row %0d column %0d", f, s, remaining / columns,
                         row_first(fr_width[f], s, 0) + remaining % columns);
      end
      remaining -= pixels;
    end
    return "beyond the case";
  endfunction

  function automatic string decode(input logic [31:0] word);
    return $sformatf("%08h (occ %0d ratio %0d margin %0d edge %0d dy %0d dx %0d best %0d)", word, word[31],
                     word[30], word[29], word[28], int'(word[27:25]) - 3, int'(word[24:22]) - 3,
                     int'($signed(word[20:0])));
  endfunction

  // CASE LOADING
  string load_name = "";
  bit    load_request = 1'b0;

  // One loader serves every sequence, so that its code exists once
  task automatic load_case(input string name);
    load_name = name;
    load_request = 1'b1;
    while (load_request) @(posedge clk_core);
  endtask

  always @(posedge clk_core) begin
    if (load_request) begin
      read_case(load_name);
      load_request = 1'b0;
    end
  end

  task automatic read_case(input string name);
    int p;
    int f;
    int k;
    int s0;
    case_name = name;
    for (int i = 0; i < CASE_WORDS; i++) case_mem[i] = 'x;
    $readmemh({"tests/cases/", name, ".hex"}, case_mem);
    if ($isunknown(case_mem[0])) begin
      fail($sformatf("case %s could not be read", name));
      finish_run();
    end
    frame_count = int'(case_mem[0]);
    if (int'(case_mem[1]) != next_s0) begin
      fail($sformatf("case %s starts at slice %0d, the feeder is at slice %0d", name, case_mem[1], next_s0));
    end
    p = 2;
    for (f = 0; f < frame_count; f++) begin
      fr_width[f]      = int'(case_mem[p]);
      fr_height[f]     = int'(case_mem[p + 1]);
      fr_pattern[f]    = int'(case_mem[p + 2]);
      fr_seed[f]       = int'(case_mem[p + 3]);
      fr_ratio[f]      = int'(case_mem[p + 4]);
      fr_margin[f]     = int'(case_mem[p + 5]);
      fr_alt_ratio[f]  = int'(case_mem[p + 6]);
      fr_alt_margin[f] = int'(case_mem[p + 7]);
      fr_rows[f]       = int'(case_mem[p + 8]);
      fr_first[f]      = int'(case_mem[p + 9]);
      fr_stripes[f]    = int'(case_mem[p + 10]);
      p += 11;
    end
    for (k = 0; k < 8; k++) begin
      exp_count[k] = int'(case_mem[p]);
      exp_base[k] = p + 1;
      exp_ptr[k] = 0;
      accepted0[k] = 0;
      job_count[k] = 0;
      unchecked[k] = 1'b0;
      p += 1 + exp_count[k];
      for (f = 0; f <= frame_count; f++) exp_before[k][f] = 0;
    end

    // stripes of every slice, with their global base rows
    s0 = next_s0;
    for (f = 0; f < frame_count; f++) begin
      for (int s = fr_first[f]; s < fr_first[f] + fr_stripes[f]; s++) begin
        k = (s0 + s) % 8;
        job_frame[k][job_count[k]] = f;
        job_stripe[k][job_count[k]] = s;
        job_base[k][job_count[k]] = slice_rows[k];
        job_count[k]++;
        slice_rows[k] += fr_height[f];
        for (int later = f + 1; later <= frame_count; later++) begin
          exp_before[k][later] += row_length(f, s, 0) * fr_rows[f];
        end
      end
      s0 = (s0 + stripe_count(fr_width[f])) % 8;
    end
    next_s0 = s0;
    for (k = 0; k < 8; k++) begin
      if (exp_before[k][frame_count] != exp_count[k]) begin
        fail($sformatf("case %s holds %0d results for slice %0d, the bench expects %0d", name, exp_count[k], k,
                       exp_before[k][frame_count]));
      end
      for (int stream = 0; stream < 2; stream++) begin
        cur_job[stream][k] = 0;
        cur_row[stream][k] = 0;
        cur_col[stream][k] = 0;
      end
    end
    gate_frame = 0;
    gate_stripe = 0;
    pair_phase = 0;
    pair_switched = 1'b0;
    case_active = 1'b1;
  endtask

  // Start again from slice 0 and row 0, as after a core reset
  task automatic clear_feeder();
    for (int k = 0; k < 8; k++) begin
      slice_rows[k] = 0;
      rows_done[0][k] = 0;
      rows_done[1][k] = 0;
      exp_count[k] = 0;
      exp_ptr[k] = 0;
      accepted0[k] = 0;
      job_count[k] = 0;
    end
    next_s0 = 0;
    case_active = 1'b0;
    frame_count = 0;
  endtask

  // FEEDER
  function automatic bit eligible(input int stream, input int k);
    int j;
    int f;
    int row;
    int global_row;
    int needed;
    j = cur_job[stream][k];
    if (j >= job_count[k]) return 1'b0;
    f = job_frame[k][j];
    if (!stripe_open(f, job_stripe[k][j])) return 1'b0;
    if (stream == 0 && isolate && accepted0[k] != exp_ptr[k]) return 1'b0;
    if (stream == 0 && !unchecked[k] && accepted0[k] - exp_ptr[k] >= TRACK - 1) return 1'b0;
    if (cur_col[stream][k] != 0) return 1'b1;
    if (rows_done[stream][k] >= row_cap[stream][k]) return 1'b0;
    row = cur_row[stream][k];
    global_row = job_base[k][j] + row;
    if (stream == 1) return rows_done[0][k] >= global_row - lead + 1;
    needed = (row + 3 > fr_height[f] - 1) ? fr_height[f] - 1 : row + 3;
    return rows_done[1][k] >= job_base[k][j] + needed + 1;
  endfunction

  function automatic bit opens_stripe(input int stream, input int k);
    return cur_job[stream][k] > 0 && cur_row[stream][k] == 0 && cur_col[stream][k] == 0;
  endfunction

  function automatic int choose(input int stream);
    int k;
    int start;
    if (mode[stream] == ROWS && cur_col[stream][turn[stream]] != 0) return turn[stream];
    if (stream == 1 && follow && offered[0] >= 0 && eligible(1, offered[0])) return offered[0];
    start = (mode[stream] == RANDOM_ORDER) ? next_random(core_random, 8) : turn[stream] + 1;
    if (stripe_first[stream]) begin
      for (int i = 0; i < 8; i++) begin
        k = (start + i) % 8;
        if (opens_stripe(stream, k) && eligible(stream, k)) return k;
      end
    end
    for (int i = 0; i < 8; i++) begin
      k = (start + i) % 8;
      if (eligible(stream, k)) return k;
    end
    return -1;
  endfunction

  task automatic drive_beat(input int stream, input int k);
    int j;
    int f;
    int s;
    int row;
    int col;
    int x;
    bit last;
    logic [255:0] data;
    j = cur_job[stream][k];
    f = job_frame[k][j];
    s = job_stripe[k][j];
    row = cur_row[stream][k];
    col = cur_col[stream][k];
    x = row_first(fr_width[f], s, stream) + col;
    last = (col == row_length(f, s, stream) - 1);
    if (inject && j == 0) begin
      for (int i = 0; i < 2; i++) begin
        if (inject_stream[i] == stream && inject_slice[i] == k && inject_row[i] == row) begin
          if (inject_col[i] < 0 && last) last = 1'b0;
          if (inject_col[i] == col) last = 1'b1;
        end
      end
    end
    data = beat_data(fr_pattern[f], fr_seed[f], f, stream, row, x);
    if (stream == 0) begin
      feat0_valid <= 1'b1;
      feat0_data <= data;
      feat0_slice <= 3'(k);
      feat0_stripe <= 5'(s);
      feat0_last <= last;
    end else begin
      feat1_valid <= 1'b1;
      feat1_data <= data;
      feat1_slice <= 3'(k);
      feat1_stripe <= 5'(s);
      feat1_last <= last;
    end
    if (first_offer < 0) first_offer = cycle;
  endtask

  task automatic advance(input int stream, input int k);
    int j;
    int f;
    int s;
    j = cur_job[stream][k];
    f = job_frame[k][j];
    s = job_stripe[k][j];
    if (stream == 0) begin
      accept_time[k][accepted0[k] % TRACK] = cycle;
      accepted0[k]++;
    end
    beats_accepted++;
    last_progress = cycle;
    cur_col[stream][k]++;
    if (cur_col[stream][k] == row_length(f, s, stream)) begin
      cur_col[stream][k] = 0;
      cur_row[stream][k]++;
      rows_done[stream][k]++;
      if (cur_row[stream][k] == rows_sent(f, stream)) begin
        cur_row[stream][k] = 0;
        cur_job[stream][k]++;
      end
    end
  endtask

  task automatic feeder_stream(input int stream, input bit ready);
    int k;
    if (offered[stream] >= 0 && ready) begin
      k = offered[stream];
      advance(stream, k);
      offered[stream] = -1;
      if (stream == 0) feat0_valid <= 1'b0;
      else feat1_valid <= 1'b0;
      if (opens_stripe(stream, k) && eligible(stream, k) && stripe_first[stream]) begin
        offered[stream] = k;
        turn[stream] = k;
        early_stripes++;
        drive_beat(stream, k);
      end
    end
    if (offered[stream] < 0 && feeder_on && !core_reset_busy) begin
      if (gap_percent == 0 || next_random(core_random, 100) >= gap_percent) begin
        k = choose(stream);
        if (k >= 0) begin
          if (stream == 1 && cur_col[1][k] == 0
              && rows_done[0][k] == job_base[k][cur_job[1][k]] + cur_row[1][k] - lead + 1) begin
            full_lead_rows++;
          end
          offered[stream] = k;
          turn[stream] = k;
          drive_beat(stream, k);
        end
      end
    end
  endtask

  // RESULT CHECKS
  task automatic take_result();
    int k;
    int n;
    int latency;
    int phase;
    logic [39:0] word;
    logic [31:0] first_pair;
    logic [31:0] second_pair;
    bit first_ok;
    bit second_ok;
    k = int'(res_slice);
    results_total++;
    delivered++;
    if (res_data[31]) occluded++;
    occluded_log[delivered % LOG_SIZE] = occluded;
    last_result = cycle;
    last_progress = cycle;
    n = exp_ptr[k];
    if (unchecked[k]) return;
    if (!case_active || n >= exp_count[k]) begin
      fail($sformatf("extra result on slice %0d: %s stripe %0d", k, decode(res_data), res_stripe));
      return;
    end
    if (n >= accepted0[k]) begin
      fail($sformatf("result %0d of slice %0d arrived before its frame-0 beat was accepted", n, k));
    end
    exp_ptr[k]++;

    // latency from the frame-0 beat
    latency = int'(cycle - accept_time[k][n % TRACK]);
    if (latency < slot_period) begin
      fail($sformatf("slice %0d result %0d came %0d cycles after its beat, less than a pixel takes", k, n,
                     latency));
    end
    if (isolate) begin
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (latency > latency_bound) begin
        fail($sformatf("slice %0d result %0d took %0d cycles from its beat, bound %0d", k, n, latency,
                       latency_bound));
      end
    end
    if (phase_check) begin
      phase = int'((cycle - longint'(k * phase_step)) % slot_period);
      if (phase_ref < 0) phase_ref = phase;
      else if (phase != phase_ref) begin
        fail($sformatf("slice %0d result %0d at slot phase %0d, the first result was at %0d", k, n, phase,
                       phase_ref));
      end
    end

    word = case_mem[exp_base[k] + n];
    first_pair = word[31:0];
    second_pair = {word[39:37], word[28:0]};
    first_ok = (res_data == first_pair);
    second_ok = (res_data == second_pair);
    if (res_stripe != word[36:32]) begin
      fail($sformatf("case %s slice %0d result %0d (%s): stripe %0d, expected %0d", case_name, k, n,
                     locate(k, n), res_stripe, word[36:32]));
    end else if (pair_phase == 0 && !first_ok || pair_phase == 2 && !second_ok
                 || pair_phase == 1 && !first_ok && !second_ok) begin
      fail($sformatf("case %s slice %0d result %0d (%s): got %s, expected %s", case_name, k, n, locate(k, n),
                     decode(res_data), decode(pair_phase == 2 ? second_pair : first_pair)));
    end else if (pair_phase == 1) begin
      if (second_ok && !first_ok) pair_switched = 1'b1;
      if (first_ok && !second_ok && pair_switched) begin
        fail($sformatf("case %s slice %0d result %0d uses the old RATIO and MARGIN after the new ones", case_name,
                       k, n));
      end
    end
  endtask

  task automatic check_result_port();
    // From a random start res_valid is undefined until the reset has passed
    // the synchronizer: at the latest three edges after the pin falls.
    if (!core_port_defined) begin
      prev_res_valid = 1'b0;
      prev_res_ready = 1'b0;
      return;
    end
    if (prev_res_valid && !prev_res_ready && core_reset_age == 0) begin
      if (!res_valid) fail("res_valid fell before res_ready");
      else if ({res_stripe, res_slice, res_data} != prev_res) fail("result changed while res_ready was low");
    end
    if (res_valid && res_ready) take_result();
    prev_res_valid = res_valid;
    prev_res_ready = res_ready;
    prev_res = {res_stripe, res_slice, res_data};
  endtask

  function automatic bit every_slice_busy();
    for (int k = 0; k < 8; k++) begin
      if (accepted0[k] <= exp_ptr[k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drive_res_ready();
    bit ready;
    if (stall_armed && every_slice_busy()) begin
      stall_armed = 1'b0;
      stall_left = stall_length;
      stalls_done++;
    end
    ready = (ready_percent >= 100) || next_random(core_random, 100) < ready_percent;
    if (stall_left > 0) begin
      ready = 1'b0;
      stall_left--;
    end
    res_ready <= ready;
  endtask

  // CORE DOMAIN
  always @(posedge clk_core) begin
    bit ready0;
    bit ready1;
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d clk_core cycles", cycle));
      finish_run();
    end
    if (case_active && cycle - last_progress > 40000) begin
      fail($sformatf("no beat or result for 40000 cycles in case %s", case_name));
      finish_run();
    end

    // reset pin, ready and valid outputs
    if (!rst_core_n) core_reset_age++;
    else core_reset_age = 0;
    if (core_reset_age > 3) core_port_defined = 1'b1;
    if (!rst_core_n) core_release_age = 0;
    else if (core_release_age < 100) core_release_age++;
    // The release passes the two-stage synchronizer, so nothing may be offered
    // or accepted in the three cycles after the pin rises.
    if (core_release_age >= 1 && core_release_age <= 4 && (feat0_ready || feat1_ready || res_valid)) begin
      fail($sformatf("feat0_ready %b feat1_ready %b res_valid %b %0d cycles after rst_core_n rose", feat0_ready,
                     feat1_ready, res_valid, core_release_age - 1));
    end
    if (core_reset_age > 3 && (feat0_ready || feat1_ready || res_valid)) begin
      fail($sformatf("feat0_ready %b feat1_ready %b res_valid %b during the core reset", feat0_ready, feat1_ready,
                     res_valid));
    end
    if (rst_core_n && !core_reset_busy && core_reset_age == 0) begin
      if (feat0_valid && feat1_valid && feat0_slice == feat1_slice) same_slice_cycles++;
    end

    check_result_port();

    ready0 = feat0_valid && feat0_ready && rst_core_n;
    ready1 = feat1_valid && feat1_ready && rst_core_n;

    // core reset pulses
    if (core_reset_busy) begin
      if (core_reset_left > 0) begin
        core_reset_left--;
        if (core_reset_left == 0) begin
          rst_core_n <= 1'b1;
          core_reset_busy = 1'b0;
          phase_ref = -1;
          if (feed_at_release) feeder_on = 1'b1;
        end
      end
    end else if (core_reset_request && core_reset_on_traffic && core_reset_wait < 5000
                 && !(ready0 && ready1 && res_valid && res_ready)
                 && !(core_reset_wait > 300 && (ready0 || ready1) && res_valid && res_ready)) begin
      core_reset_wait++;
    end else if (core_reset_request) begin
      if (core_reset_wait >= 5000) fail("no cycle with a beat and a result transferred for the core reset");
      core_reset_wait = 0;
      core_reset_request = 1'b0;
      if (fabric_with_core) fabric_reset_request = 1'b1;
      core_reset_busy = 1'b1;
      core_reset_left = 16;
      rst_core_n <= 1'b0;
      feeder_on = 1'b0;
    end

    if (core_reset_busy) begin
      offered[0] = -1;
      offered[1] = -1;
      feat0_valid <= 1'b0;
      feat1_valid <= 1'b0;
    end else begin
      feeder_stream(0, ready0);
      feeder_stream(1, ready1);
    end
    drive_res_ready();
  end

  // AHB MASTER, SECOND SLAVE AND BUS
  typedef struct packed {
    logic [8:0]  addr;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    logic [1:0]  error;                   // 0 OKAY, 1 ERROR, 2 either
    logic        timing;                  // check the wait states
    logic [31:0] expect_data;
    logic [31:0] expect_mask;             // read data bits to compare
  } command_t;

  command_t    commands [COMMANDS];
  command_t    command_queue [$];
  logic [31:0] cmd_rdata [COMMANDS];
  bit          cmd_error [COMMANDS];
  int          cmd_waits [COMMANDS];
  bit          cmd_held [COMMANDS];        // waited through a fabric reset
  bit          cmd_done [COMMANDS];
  realtime     cmd_issue_time [COMMANDS];  // address phase put on the bus
  realtime     cmd_done_time [COMMANDS];
  int          cmd_head = 0;
  int          cmd_tail = 0;
  longint      master_start = 0;          // no new address phase before this fabric cycle
  bit          address_valid = 1'b0;
  int          address_id = 0;
  bit          data_valid = 1'b0;
  int          data_id = 0;
  bit          data_error_seen = 1'b0;
  int          data_waits = 0;
  bit          data_held = 1'b0;
  logic [8:0]  bus_addr = 9'h000;
  logic [1:0]  owner = 2'd0;              // slave of the data phase: 0 none, 1 dut, 2 second slave

  logic [31:0] other_mem [64];
  bit          other_phase = 1'b0;
  bit          other_write = 1'b0;
  logic [5:0]  other_addr = '0;
  int          other_left = 0;
  logic        other_ready = 1'b1;
  int          other_wait_max = 0;

  assign ahb_hsel = !bus_addr[8];
  assign ahb_haddr = bus_addr[7:0];
  assign ahb_hready = (owner == 2'd1) ? ahb_hreadyout : (owner == 2'd2) ? other_ready : 1'b1;

  logic        bus_resp;
  logic [31:0] bus_rdata;
  assign bus_resp = (owner == 2'd1) ? ahb_hresp : 1'b0;
  assign bus_rdata = (owner == 2'd1) ? ahb_hrdata : other_mem[other_addr];

  // STATUS WATCH
  // While polling is on, the master reads STATUS back to back whenever no other transfer is
  // queued. Software sees a core reset through the first of these reads whose address phase
  // follows the fall of rst_core_n.
  bit          status_polling = 1'b0;
  realtime     pin_fall = -1.0;            // rst_core_n fell, -1 since watch_start
  bit          fall_read_seen;
  logic [1:0]  busy_at_fall;               // COMMIT_BUSY and SNAPSHOT_BUSY in that first read
  logic [1:0]  cleared_in_reset;           // read clear in a transfer that ended with the pin low
  logic [1:0]  busy_seen;
  logic [1:0]  status_latest;
  realtime     status_latest_issue;
  longint      clear_cycle [2];            // first read clear after reading busy
  longint      clear_results [2];

  always @(negedge rst_core_n) pin_fall = $realtime;

  task automatic watch_start();
    pin_fall = -1.0;
    fall_read_seen = 1'b0;
    busy_at_fall = 2'b00;
    cleared_in_reset = 2'b00;
    busy_seen = 2'b00;
    status_latest = 2'b00;
    status_latest_issue = $realtime;
    clear_cycle = '{-1, -1};
    clear_results = '{-1, -1};
    status_polling = 1'b1;
  endtask

  function automatic void note_status(input int id);
    logic [1:0] busy;
    busy = cmd_rdata[id][1:0];
    status_latest = busy;
    status_latest_issue = cmd_issue_time[id];
    busy_seen |= busy;
    for (int b = 0; b < 2; b++) begin
      if (busy_seen[b] && !busy[b] && clear_cycle[b] < 0) begin
        clear_cycle[b] = cycle;
        clear_results[b] = results_total;
      end
    end
    if (pin_fall >= 0 && cmd_issue_time[id] > pin_fall) begin
      if (!fall_read_seen) busy_at_fall = busy;
      fall_read_seen = 1'b1;
      if (!rst_core_n) cleared_in_reset |= ~busy;
    end
  endfunction

  // Response, wait states and read data against what the sequence expects
  // A write to CTRL or FRAME_SIZE has one wait state, and an ERROR one more cycle
  function automatic void check_transfer(input int id);
    command_t c;
    string what;
    int low;
    int high;
    c = commands[id];
    what = $sformatf("%s %03h size %0d", c.write ? "write" : "read", c.addr, c.size);
    low = (c.write && c.trans[1] && !c.addr[8] && (c.addr == CTRL || c.addr == FRAME_SIZE) && c.size == 3'b010)
          ? 1 : 0;
    if (c.error == 2'd1) low++;
    high = low;
    if (c.error == 2'd1 && c.write && (c.addr == CTRL || c.addr == FRAME_SIZE)) high = 2;
    if (c.error < 2'd2 && cmd_error[id] != c.error[0]) begin
      fail($sformatf("%s answered %s", what, cmd_error[id] ? "ERROR" : "OKAY"));
    end else if (c.timing && !c.addr[8] && c.error < 2'd2 && (cmd_waits[id] < low || cmd_waits[id] > high)) begin
      fail($sformatf("%s took %0d wait cycles, expected %0d to %0d", what, cmd_waits[id], low, high));
    end else if (!cmd_error[id] && ((cmd_rdata[id] ^ c.expect_data) & c.expect_mask) != 0) begin
      fail($sformatf("%s reads %08h, expected %08h", what, cmd_rdata[id], c.expect_data));
    end
  endfunction

  task automatic ahb_master();
    int id;
    if (ahb_hready) begin
      if (data_valid) begin
        cmd_rdata[data_id] = bus_rdata;
        cmd_error[data_id] = bus_resp;
        cmd_waits[data_id] = data_waits;
        cmd_held[data_id] = data_held;
        cmd_done[data_id] = 1'b1;
        cmd_done_time[data_id] = $realtime;
        if (bus_resp && !data_error_seen) fail($sformatf("ERROR response at %03h without its first cycle",
                                                         commands[data_id].addr));
        if (!bus_resp && data_error_seen) fail($sformatf("ERROR response at %03h ended as OKAY",
                                                         commands[data_id].addr));
        check_transfer(data_id);
        if (status_polling && !commands[data_id].write && commands[data_id].addr == STATUS) note_status(data_id);
      end
      data_valid = address_valid;
      data_id = address_id;
      data_waits = 0;
      data_error_seen = 1'b0;
      data_held = 1'b0;
      owner <= bus_addr[8] ? 2'd2 : 2'd1;
      if (address_valid) ahb_hwdata <= commands[address_id].wdata;
      address_valid = 1'b0;
    end else if (data_valid) begin
      data_waits++;
      if (bus_resp) data_error_seen = 1'b1;
      if (fabric_reset_age > 3) data_held = 1'b1;
    end
    if (!address_valid && cmd_head != cmd_tail && fabric_cycle >= master_start) begin
      id = cmd_head % COMMANDS;
      commands[id] = command_queue.pop_front();
      cmd_head++;
      address_valid = 1'b1;
      address_id = id;
      cmd_issue_time[id] = $realtime;
      bus_addr <= commands[id].addr;
      ahb_htrans <= commands[id].trans;
      ahb_hwrite <= commands[id].write;
      ahb_hsize <= commands[id].size;
    end else if (!address_valid) begin
      ahb_htrans <= 2'b00;
    end
  endtask

  task automatic other_slave();
    if (other_phase && other_ready) begin
      if (other_write) other_mem[other_addr] = ahb_hwdata;
      other_phase = 1'b0;
    end
    if (ahb_hready && bus_addr[8] && ahb_htrans[1]) begin
      other_phase = 1'b1;
      other_write = ahb_hwrite;
      other_addr <= bus_addr[7:2];
      other_left = (other_wait_max > 0) ? next_random(fabric_random, other_wait_max + 1) : 0;
    end
    if (other_phase && other_left > 0) begin
      other_ready <= 1'b0;
      other_left--;
    end else begin
      other_ready <= 1'b1;
    end
  endtask

  // FABRIC DOMAIN
  always @(posedge clk_fabric) begin
    fabric_cycle++;
    fabric_edge = $realtime;
    if (!rst_fabric_n) fabric_reset_age++;
    else fabric_reset_age = 0;
    if (fabric_reset_age > 3 && ahb_hreadyout) fail("ahb_hreadyout high during the fabric reset");
    if (!rst_fabric_n) fabric_release_age = 0;
    else if (fabric_release_age < 100) fabric_release_age++;
    if (fabric_release_age >= 1 && fabric_release_age <= 4 && ahb_hreadyout) begin
      fail($sformatf("ahb_hreadyout high %0d cycles after rst_fabric_n rose", fabric_release_age - 1));
    end
    if (rst_fabric_n && ahb_hready && owner == 2'd1 && !data_valid && ahb_hresp) begin
      fail("ERROR response to an idle transfer");
    end

    // resets at a fixed cycle of a transfer
    if (fabric_cycle == trigger_cycle) begin
      if (trigger_kind[0]) core_reset_request = 1'b1;
      if (trigger_kind[1]) fabric_reset_request = 1'b1;
      trigger_cycle = -1;
    end

    if (fabric_reset_busy) begin
      fabric_reset_left--;
      if (fabric_reset_left == 0) begin
        rst_fabric_n <= 1'b1;
        fabric_reset_busy = 1'b0;
      end
    end else if (fabric_reset_request) begin
      fabric_reset_request = 1'b0;
      fabric_reset_busy = 1'b1;
      fabric_reset_left = 8;
      fabric_reset_start = fabric_cycle;
      rst_fabric_n <= 1'b0;
    end

    if (status_polling && cmd_head == cmd_tail) begin
      int id;
      ahb_issue(STATUS, 1'b0, 32'h0, id, 3'b010, 2'b10, 0, 1'b0);
    end
    other_slave();
    ahb_master();
  end

  // SEQUENCE HELPERS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  // Queues a transfer, by default expecting OKAY and the wait states of the interface
  task automatic ahb_issue(input logic [8:0] addr, input bit write, input logic [31:0] wdata, output int id,
                           input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10,
                           input int error = 0, input bit timing = 1'b1, input logic [31:0] expect_data = 0,
                           input logic [31:0] expect_mask = 0);
    id = cmd_tail % COMMANDS;
    command_queue.push_back('{addr, write, size, trans, wdata, 2'(error), timing, expect_data, expect_mask});
    cmd_done[id] = 1'b0;
    cmd_tail++;
  endtask

  task automatic ahb_wait(input int id);
    int count;
    count = 0;
    while (!cmd_done[id]) begin
      @(posedge clk_fabric);
      count++;
      if (count > 4000) begin
        fail($sformatf("AHB transfer at %03h never completed", commands[id].addr));
        finish_run();
      end
    end
  endtask

  task automatic reg_write(input logic [8:0] addr, input logic [31:0] data, input int error = 0,
                           input logic [2:0] size = 3'b010, input bit timing = 1'b1);
    int id;
    ahb_issue(addr, 1'b1, data, id, size, 2'b10, error, timing);
    ahb_wait(id);
  endtask

  task automatic reg_read(input logic [8:0] addr, output logic [31:0] data, input int error = 0,
                          input logic [2:0] size = 3'b010, input bit timing = 1'b1);
    int id;
    ahb_issue(addr, 1'b0, 32'h0, id, size, 2'b10, error, timing);
    ahb_wait(id);
    data = cmd_rdata[id];
  endtask

  task automatic reg_expect(input logic [8:0] addr, input logic [31:0] value);
    int id;
    ahb_issue(addr, 1'b0, 32'h0, id, 3'b010, 2'b10, 0, 1'b1, value, 32'hFFFF_FFFF);
    ahb_wait(id);
  endtask

  task automatic wait_status_clear(input int mask, input int limit_cycles = 60000);
    logic [31:0] data;
    longint start;
    start = fabric_cycle;
    forever begin
      reg_read(STATUS, data, 1'b0, 3'b010, 1'b0);
      if ((data & mask) == 0) break;
      if (fabric_cycle - start > limit_cycles) begin
        fail($sformatf("STATUS %08h did not clear bits %0h", data, mask));
        finish_run();
      end
    end
  endtask

  int core_width = RESET_WIDTH;
  int core_height = RESET_HEIGHT;
  int core_ratio = RESET_RATIO;
  int core_margin = RESET_MARGIN;

  task automatic commit(input int width, input int height, input int ratio, input int margin);
    reg_write(RATIO, ratio);
    reg_write(MARGIN, margin);
    reg_write(FRAME_SIZE, (height << 16) | width);
    start_action(1);
    wait_status_clear(1);
    core_width = width;
    core_height = height;
    core_ratio = ratio;
    core_margin = margin;
  endtask

  // Writes CTRL and reads STATUS right after it, where the action must show busy
  task automatic start_action(input logic [31:0] action);
    int id;
    ahb_issue(CTRL, 1'b1, action, id);
    ahb_issue(STATUS, 1'b0, 32'h0, id, 3'b010, 2'b10, 0, 1'b1, action, action);
    ahb_wait(id);
  endtask

  logic [31:0] snap_results;
  logic [31:0] snap_occluded;
  logic [31:0] snap_status;
  logic [31:0] snap_size;

  // Snapshot, with the counters checked against the results seen between request and completion
  task automatic snapshot(input bit check_counts = 1'b1);
    longint low;
    longint high;
    low = delivered;
    start_action(2);
    wait_status_clear(2);
    high = delivered;
    read_snap();
    if (check_counts) void'(snap_counts_fit(low, high, 1'b1));
  endtask

  task automatic read_snap();
    reg_read(SNAP_RESULTS, snap_results);
    reg_read(SNAP_OCCLUDED, snap_occluded);
    reg_read(SNAP_STATUS, snap_status);
    reg_read(SNAP_SIZE, snap_size);
  endtask

  // SNAP_RESULTS within the results delivered from low to high, and SNAP_OCCLUDED to match
  function automatic bit snap_counts_fit(input longint low, input longint high, input bit report);
    if (longint'(snap_results) < low || longint'(snap_results) > high) begin
      if (report) fail($sformatf("SNAP_RESULTS %0d outside the %0d to %0d results delivered meanwhile", snap_results,
                                 low, high));
      return 1'b0;
    end
    if (longint'(snap_occluded) != occluded_log[longint'(snap_results) % LOG_SIZE]) begin
      if (report) fail($sformatf("SNAP_OCCLUDED %0d, but %0d of the first %0d results were occluded", snap_occluded,
                                 occluded_log[longint'(snap_results) % LOG_SIZE], snap_results));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] size_word(input int width, input int height);
    return (height << 16) | width;
  endfunction

  function automatic bit all_done();
    for (int k = 0; k < 8; k++) begin
      if (!unchecked[k] && exp_ptr[k] < exp_count[k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit frames_done(input int frames);
    for (int k = 0; k < 8; k++) begin
      if (!unchecked[k] && exp_ptr[k] < exp_before[k][frames]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_frames(input int frames);
    while (!frames_done(frames)) @(posedge clk_core);
  endtask

  // Sends every frame of the loaded case, committing a new setting after the frames before it are done
  task automatic send_case();
    for (int f = 0; f < frame_count; f++) begin
      if (fr_width[f] != core_width || fr_height[f] != core_height || fr_ratio[f] != core_ratio
          || fr_margin[f] != core_margin) begin
        wait_frames(f);
        commit(fr_width[f], fr_height[f], fr_ratio[f], fr_margin[f]);
      end
      gate_frame = f + 1;
      gate_stripe = 0;
    end
  endtask

  task automatic finish_case();
    wait_frames(frame_count);
    core_cycles(300);
    for (int k = 0; k < 8; k++) begin
      if (!unchecked[k] && exp_ptr[k] != exp_count[k]) begin
        fail($sformatf("case %s slice %0d delivered %0d of %0d results", case_name, k, exp_ptr[k], exp_count[k]));
      end
    end
    case_active = 1'b0;
  endtask

  task automatic run_case(input string name);
    load_case(name);
    feeder_on = 1'b1;
    send_case();
    finish_case();
  endtask

  // Drops every result still expected, after a core reset
  task automatic abandon_case();
    case_active = 1'b0;
    clear_feeder();
    core_width = RESET_WIDTH;
    core_height = RESET_HEIGHT;
    core_ratio = RESET_RATIO;
    core_margin = RESET_MARGIN;
    delivered = 0;
    occluded = 0;
    occluded_log[0] = 0;
  endtask

  // A case named here is loaded during the reset, and its first beat is offered as it ends
  // fabric_delay 0 starts a fabric reset with it, a positive one that many cycles later
  task automatic core_reset(input bit on_traffic = 1'b0, input string next_case = "", input int fabric_delay = -1);
    core_reset_on_traffic = on_traffic;
    fabric_with_core = (fabric_delay == 0);
    core_reset_request = 1'b1;
    while (core_reset_request || !core_reset_busy) @(posedge clk_core);
    core_reset_on_traffic = 1'b0;
    fabric_with_core = 1'b0;
    if (fabric_delay > 0) begin
      core_cycles(fabric_delay);
      fabric_reset_request = 1'b1;
    end
    while (core_reset_age < 4) @(posedge clk_core);
    abandon_case();
    if (next_case != "") begin
      load_case(next_case);
      gate_frame = frame_count;
      feed_at_release = 1'b1;
    end
    while (core_reset_busy) @(posedge clk_core);
    feed_at_release = 1'b0;
  endtask

  task automatic fabric_reset();
    fabric_reset_request = 1'b1;
    while (fabric_reset_request || fabric_reset_busy) @(posedge clk_fabric);
  endtask

  function automatic realtime fabric_edge_time(input longint number);
    return fabric_edge + FABRIC_PERIOD * real'(number - fabric_cycle);
  endfunction

  // The sequence moves rst_core_n itself, so that the pin can fall between clock edges
  task automatic timed_core_reset(input realtime fall, input realtime length);
    if (fall < $realtime) fail($sformatf("core reset planned for %0.3f ns, already past", fall));
    else #(fall - $realtime);
    core_reset_left = 0;
    core_reset_busy = 1'b1;
    feeder_on = 1'b0;
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    core_reset_busy = 1'b0;
    phase_ref = -1;
  endtask

  task automatic watch_stop();
    status_polling = 1'b0;
    while (cmd_head != cmd_tail || address_valid || data_valid) @(posedge clk_fabric);
  endtask

  // Polls until every reset has ended and a later STATUS read shows the bits of mask clear
  task automatic watch_until_clear(input logic [1:0] mask);
    realtime quiet;
    longint start;
    while (trigger_cycle >= 0 || core_reset_request || fabric_reset_request || core_reset_busy
           || fabric_reset_busy) @(posedge clk_fabric);
    quiet = $realtime;
    start = fabric_cycle;
    while (status_latest_issue <= quiet || (status_latest & mask) != 0) begin
      @(posedge clk_fabric);
      if (fabric_cycle - start > 60000) begin
        fail($sformatf("STATUS %0b did not clear bits %0b", status_latest, mask));
        finish_run();
      end
    end
    watch_stop();
  endtask

  // Setting of the first frame of a case, which is not sent
  task automatic case_setting(input string name, output int width, output int height, output int ratio,
                              output int margin);
    int rows [8];
    int s0;
    rows = slice_rows;
    s0 = next_s0;
    load_case(name);
    width = fr_width[0];
    height = fr_height[0];
    ratio = fr_ratio[0];
    margin = fr_margin[0];
    slice_rows = rows;
    next_s0 = s0;
    case_active = 1'b0;
  endtask

  task automatic finish_run();
    $display("SUMMARY test=%s results=%0d beats=%0d core_cycles=%0d errors=%0d", test_name, results_total,
             beats_accepted, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // TESTS
  task automatic test_workload();
    real figure;
    phase_check = 1'b1;
    run_case("workload");
    figure = real'(results_total) * 1000.0 / real'(last_result - first_offer + 1);
    $display("workload: %0d results in %0d cycles from the first beat, slot period %0d", results_total,
             last_result - first_offer + 1, slot_period);
    $display("FIGURE mpixel_per_s %0.1f", figure);
    snapshot();
    if (snap_results != 32'(results_total) || snap_status != 32'h100 || snap_size != size_word(fr_width[0], fr_height[0])) begin
      fail($sformatf("final snapshot results %0d status %08h size %08h", snap_results, snap_status, snap_size));
    end
  endtask

  task automatic test_backpressure();
    mode = '{RANDOM_ORDER, RANDOM_ORDER};
    gap_percent = 5;
    stall_length = 600;
    stall_armed = 1'b1;
    fork
      run_case("backpressure");
      begin
        while (case_active || results_total == 0) begin
          ready_percent = (next_random(sequence_random, 4) + 1) * 25 - 15;
          core_cycles(1500);
        end
      end
    join
    if (stalls_done != 1) fail("the long res_ready stall never found every slice busy");
  endtask

  task automatic test_edges();
    gap_percent = 10;
    lead = 4;
    run_case("edges");

    // the last stripe of the widest frame, left open by a core reset
    run_case("edges_wide");
    core_reset();
  endtask

  task automatic test_feeder();
    stripe_first = '{1'b1, 1'b1};
    mode = '{BEATS, ROWS};
    follow = 1'b1;
    run_case("feeder_rows");
    stripe_first = '{1'b0, 1'b1};
    mode = '{ROWS, BEATS};
    follow = 1'b0;
    run_case("feeder_beats");
    $display("feeder: %0d cycles with both streams on one slice, %0d stripes opened at once, %0d rows at the full lead",
             same_slice_cycles, early_stripes, full_lead_rows);
    if (same_slice_cycles == 0 || early_stripes == 0 || full_lead_rows == 0) fail("a feeder order was not reached");
  endtask

  task automatic test_arith();
    run_case("arith");
  endtask

  task automatic test_config();
    logic [31:0] data;
    int id;
    int total;

    // reset values
    reg_read(ID, data);
    if (data[31:8] != 24'h4356_01) fail($sformatf("ID reads %08h", data));
    reg_expect(CTRL, 0);
    reg_expect(STATUS, 0);
    reg_expect(RATIO, RESET_RATIO);
    reg_expect(MARGIN, RESET_MARGIN);
    reg_expect(FRAME_SIZE, size_word(RESET_WIDTH, RESET_HEIGHT));
    for (logic [8:0] a = SNAP_RESULTS; a <= SNAP_SIZE; a += 4) reg_expect(a, 0);

    // error responses, each without effect
    reg_write(ID, 32'h0, 1'b1);
    reg_write(STATUS, 32'h3, 1'b1);
    for (logic [8:0] a = SNAP_RESULTS; a <= SNAP_SIZE; a += 4) reg_write(a, 32'hFFFF_FFFF, 1'b1);
    reg_write(9'h028, 32'h1, 1'b1);
    reg_read(9'h028, data, 1'b1);
    reg_read(9'h0FC, data, 1'b1);
    reg_write(9'h0FC, 32'h1, 1'b1);
    reg_write(9'h00D, 32'h1, 1'b1);
    reg_read(9'h00E, data, 1'b1);
    reg_write(RATIO, 32'h11, 1'b1, 3'b000);
    reg_write(MARGIN, 32'h11, 1'b1, 3'b001);
    reg_read(RATIO, data, 1'b1, 3'b001);
    reg_write(FRAME_SIZE, size_word(8, 8), 1'b1, 3'b011);
    reg_write(CTRL, 32'h1, 1'b1, 3'b000);
    reg_write(FRAME_SIZE, size_word(7, 8), 1'b1);
    reg_write(FRAME_SIZE, size_word(1857, 8), 1'b1);
    reg_write(FRAME_SIZE, size_word(0, 100), 1'b1);
    reg_write(FRAME_SIZE, size_word(100, 7), 1'b1);
    reg_write(FRAME_SIZE, size_word(100, 0), 1'b1);
    reg_expect(RATIO, RESET_RATIO);
    reg_expect(MARGIN, RESET_MARGIN);
    reg_expect(FRAME_SIZE, size_word(RESET_WIDTH, RESET_HEIGHT));
    reg_expect(STATUS, 0);
    reg_write(FRAME_SIZE, size_word(8, 8));
    reg_expect(FRAME_SIZE, size_word(8, 8));
    reg_write(FRAME_SIZE, size_word(1856, 2047));
    reg_expect(FRAME_SIZE, size_word(1856, 2047));

    // IDLE and BUSY transfers do nothing
    ahb_issue(RATIO, 1'b1, 32'h55, id, 3'b010, 2'b00);
    ahb_issue(RATIO, 1'b1, 32'h56, id, 3'b010, 2'b01);
    ahb_wait(id);
    reg_expect(RATIO, RESET_RATIO);

    // back-to-back transfers
    ahb_issue(RATIO, 1'b1, 32'd77, id);
    ahb_issue(RATIO, 1'b0, 32'h0, id);
    ahb_wait(id);
    if (cmd_rdata[id] != 77) fail($sformatf("read after write of RATIO gives %0d", cmd_rdata[id]));
    ahb_issue(MARGIN, 1'b1, 32'd5, id);
    ahb_issue(MARGIN, 1'b1, 32'd6, id);
    ahb_issue(MARGIN, 1'b0, 32'h0, id);
    ahb_wait(id);
    if (cmd_rdata[id] != 6) fail($sformatf("MARGIN after two writes reads %0d", cmd_rdata[id]));
    ahb_issue(FRAME_SIZE, 1'b1, size_word(300, 20), id);
    ahb_issue(FRAME_SIZE, 1'b0, 32'h0, id);
    ahb_wait(id);
    if (cmd_rdata[id] != size_word(300, 20)) fail($sformatf("FRAME_SIZE after write reads %08h", cmd_rdata[id]));
    reg_write(MARGIN, 32'hFFFF_FFFF);
    reg_expect(MARGIN, 32'h000F_FFFF);
    reg_write(RATIO, 32'hABCD_EF12);
    reg_expect(RATIO, 32'h12);

    // a second snapshot while the first is busy is refused
    ahb_issue(CTRL, 1'b1, 32'h2, id);
    ahb_issue(CTRL, 1'b1, 32'h2, id, 3'b010, 2'b10, 1);
    ahb_wait(id);
    wait_status_clear(2);

    // RATIO and MARGIN change in mid-frame
    load_case("config");
    commit(fr_width[0], fr_height[0], fr_ratio[0], fr_margin[0]);
    feeder_on = 1'b1;
    gate_frame = 0;
    gate_stripe = 8;
    while (results_total < 1200) @(posedge clk_core);
    pair_phase = 1;
    reg_write(RATIO, fr_alt_ratio[0]);
    reg_write(MARGIN, fr_alt_margin[0]);
    start_action(1);
    wait_status_clear(1);
    pair_phase = 2;
    if (!pair_switched) fail("no result showed the RATIO and MARGIN committed in mid-frame");

    // size change in mid-frame stays busy until the frame boundary
    reg_write(FRAME_SIZE, size_word(fr_width[1], fr_height[1]));
    reg_write(CTRL, 32'h1);
    reg_expect(STATUS, 1);
    reg_write(CTRL, 32'h1, 1'b1);
    reg_write(RATIO, 33);
    reg_expect(RATIO, 33);
    snapshot();
    if (snap_status != 0 || snap_size != size_word(fr_width[0], fr_height[0])) begin
      fail($sformatf("snapshot in mid-frame: status %08h size %08h", snap_status, snap_size));
    end

    // pause after stripe 7, with every result delivered
    note("size commit open");
    total = 0;
    for (int k = 0; k < 8; k++) total += exp_before[k][1];
    total -= row_length(0, 8, 0) * fr_rows[0];
    while (results_total < total) @(posedge clk_core);
    for (int i = 0; i < 8; i++) begin
      core_cycles(150);
      reg_expect(STATUS, 1);
    end
    snapshot();
    if (snap_status != 0 || snap_size != size_word(fr_width[0], fr_height[0])) begin
      fail($sformatf("snapshot in the pause: status %08h size %08h", snap_status, snap_size));
    end
    reg_write(RATIO, fr_ratio[1]);
    note($sformatf("pause over at %0d results", results_total));
    gate_stripe = 9;
    wait_frames(1);
    wait_status_clear(1);
    core_width = fr_width[1];
    core_height = fr_height[1];
    core_ratio = fr_ratio[1];
    core_margin = fr_margin[1];
    snapshot();
    if (snap_status != 32'h100 || snap_size != size_word(fr_width[1], fr_height[1])) begin
      fail($sformatf("snapshot at the frame boundary: status %08h size %08h", snap_status, snap_size));
    end
    core_cycles(500);

    // the new size
    send_case();
    finish_case();
    snapshot();
    if (snap_results != 32'(results_total) || snap_status != 32'h100) begin
      fail($sformatf("final snapshot results %0d status %08h", snap_results, snap_status));
    end
  endtask

  task automatic test_ahb_shared();
    logic [31:0] data;
    int id;
    int value;
    int held_count = 0;
    other_wait_max = 3;

    // transfers to both slaves, back to back, with wait states from the other
    for (int i = 0; i < 24; i++) begin
      value = next_random(sequence_random, 256);
      ahb_issue(OTHER_SLAVE + 9'(4 * (i % 8)), 1'b1, 32'(i * 3 + 1000), id);
      ahb_issue(RATIO, 1'b1, 32'(value), id);
      ahb_issue(OTHER_SLAVE + 9'(4 * (i % 8)), 1'b0, 32'h0, id);
      ahb_wait(id);
      if (cmd_rdata[id] != 32'(i * 3 + 1000)) fail("second slave read back wrong data");
      ahb_issue(RATIO, 1'b0, 32'h0, id);
      ahb_wait(id);
      if (cmd_rdata[id] != 32'(value)) fail($sformatf("RATIO reads %0d after %0d was written beside the other slave",
                                                      cmd_rdata[id], value));
    end

    // address phases around the end of a fabric reset, while the other slave drives HREADY
    other_wait_max = 0;
    for (int offset = -3; offset <= 3; offset++) begin
      reg_read(OTHER_SLAVE, data);
      master_start = fabric_cycle + 1000;
      fabric_reset_request = 1'b1;
      while (!fabric_reset_busy) @(posedge clk_fabric);
      master_start = fabric_reset_start + 8 + offset;
      value = 40 + offset;
      ahb_issue(RATIO, 1'b1, 32'(value), id, 3'b010, 2'b10, 0, 1'b0);
      ahb_issue(RATIO, 1'b0, 32'h0, id, 3'b010, 2'b10, 0, 1'b0, 32'(value), 32'hFFFF_FFFF);
      ahb_issue(MARGIN, 1'b0, 32'h0, id, 3'b010, 2'b10, 0, 1'b0, RESET_MARGIN, 32'hFFFF_FFFF);
      ahb_wait(id);
    end

    // a data phase in progress when the reset takes effect is carried out after it
    for (int offset = -3; offset < 4; offset++) begin
      master_start = fabric_cycle + 4;
      trigger_cycle = master_start + offset;
      trigger_kind = 2;
      ahb_issue(FRAME_SIZE, 1'b1, size_word(100 + offset, 50), id, 3'b010, 2'b10, 0, 1'b0);
      ahb_wait(id);
      while (fabric_reset_request || fabric_reset_busy) @(posedge clk_fabric);
      reg_read(FRAME_SIZE, data, 1'b0, 3'b010, 1'b0);
      if (cmd_held[id] && data != size_word(100 + offset, 50)) begin
        fail($sformatf("FRAME_SIZE write held through the fabric reset was lost (reads %08h)", data));
      end else if (data != size_word(100 + offset, 50) && data != size_word(RESET_WIDTH, RESET_HEIGHT)) begin
        fail($sformatf("FRAME_SIZE reads %08h after a write and a fabric reset", data));
      end
      held_count += cmd_held[id];
    end
    if (held_count == 0) fail("no transfer was held through a fabric reset");
  endtask


  task automatic check_reset_snapshot(input string what);
    snapshot(1'b0);
    if (snap_results != 0 || snap_occluded != 0 || snap_status != 32'h100
        || snap_size != size_word(RESET_WIDTH, RESET_HEIGHT)) begin
      fail($sformatf("snapshot after %s: results %0d occluded %0d status %08h size %08h", what, snap_results,
                     snap_occluded, snap_status, snap_size));
    end
  endtask

  // Writes CTRL and lets rst_core_n fall delay ns after the write ends, for 16 cycles, with
  // STATUS read back to back until the action has ended
  task automatic action_with_core_reset(input string what, input logic [1:0] action, input real delay);
    int id;
    ahb_issue(CTRL, 1'b1, 32'(action), id);
    watch_start();
    ahb_wait(id);
    timed_core_reset(cmd_done_time[id] + delay, 16.0 * period_ns);
    abandon_case();
    watch_until_clear(action);
    if ((busy_at_fall & action) != action) fail($sformatf("%s: STATUS %0b after rst_core_n fell", what, busy_at_fall));
  endtask

  // After a core reset that fell while a commit was busy, the committed size and pair must be in use
  task automatic check_open_commit(input string what, input int width, input int height);
    int errors_before;
    longint start;
    snapshot(1'b0);
    if (snap_size != size_word(width, height)) begin
      fail($sformatf("%s: SNAP_SIZE %08h after the reset, expected %08h, so RATIO and MARGIN went unchecked", what,
                     snap_size, size_word(width, height)));
      core_width = int'(snap_size[10:0]);
      core_height = int'(snap_size[26:16]);
      core_ratio = -1;
      core_margin = -1;
      return;
    end

    // Both flags of the case's first results differ under the reset pair, so four results are
    // enough and a core reset drops the rest of the frame.
    errors_before = errors;
    start = results_total;
    load_case("resets_commit");
    core_width = fr_width[0];
    core_height = fr_height[0];
    core_ratio = fr_ratio[0];
    core_margin = fr_margin[0];
    feeder_on = 1'b1;
    send_case();
    while (results_total < start + 4) @(posedge clk_core);
    if (errors != errors_before) begin
      fail($sformatf("%s: results after the reset do not match the committed RATIO and MARGIN", what));
    end
    core_reset();
  endtask

  // After a core reset that fell while a snapshot was busy, the snapshot must end after the
  // reset with the counters at their reset values
  task automatic check_open_snapshot(input string what);
    if (cleared_in_reset[1]) fail($sformatf("%s: SNAPSHOT_BUSY fell while rst_core_n was low", what));
    read_snap();
    if (snap_results != 0 || snap_occluded != 0 || snap_status[7:0] != 0
        || snap_size != size_word(RESET_WIDTH, RESET_HEIGHT)) begin
      fail($sformatf("%s: snapshot results %0d occluded %0d status %08h size %08h, not the reset values",
                     what, snap_results, snap_occluded, snap_status, snap_size));
    end
  endtask

  // Keeps results flowing: the case starts again once it has ended or a core reset has dropped it
  task automatic keep_traffic(input string name);
    longint start;
    int left;
    left = 0;
    for (int k = 0; k < 8; k++) left += exp_count[k] - exp_ptr[k];
    if (case_active && left < 64) finish_case();
    if (case_active) return;
    start = results_total;
    load_case(name);
    feeder_on = 1'b1;
    send_case();
    while (results_total < start + 8) @(posedge clk_core);
  endtask

  // Starts a case and waits a random part of it
  task automatic start_case(input string name, input int low, input int high);
    load_case(name);
    feeder_on = 1'b1;
    send_case();
    core_cycles(low + next_random(sequence_random, high - low));
  endtask

  task automatic test_resets();
    int id;
    int allowed;
    int width;
    int height;
    int ratio;
    int margin;
    string what;

    // core reset alone in mid-traffic, at a random point
    start_case("resets_traffic", 1500, 3000);
    core_reset(1'b1, "resets_first");
    gate_frame = frame_count;
    finish_case();
    core_reset();
    check_reset_snapshot("a core reset");

    // fabric reset alone in mid-traffic, and a transfer in its first cycle after
    start_case("resets_fabric", 800, 1600);
    master_start = fabric_cycle + 4;
    trigger_cycle = master_start + 2;
    trigger_kind = 2;
    ahb_issue(STATUS, 1'b0, 32'h0, id, 3'b010, 2'b10, 0, 1'b0);
    ahb_wait(id);
    while (!fabric_reset_busy) @(posedge clk_fabric);
    master_start = fabric_reset_start + 8;
    ahb_issue(RATIO, 1'b0, 32'h0, id, 3'b010, 2'b10, 0, 1'b0, RESET_RATIO, 32'hFFFF_FFFF);
    ahb_wait(id);
    for (logic [8:0] a = SNAP_RESULTS; a <= SNAP_SIZE; a += 4) reg_expect(a, 0);
    finish_case();

    // both resets, together and overlapping in each order
    for (int order = 0; order < 3; order++) begin
      start_case("resets_traffic", 500, 2500);
      if (order == 2) begin
        fabric_reset_request = 1'b1;
        fabric_cycles(3);
      end
      core_reset(order != 2, order == 0 ? "resets_first" : "", order == 0 ? 0 : order == 1 ? 6 : -1);
      while (fabric_reset_request || fabric_reset_busy) @(posedge clk_fabric);
      if (order == 0) begin
        finish_case();
        core_reset();
      end
      check_reset_snapshot("both resets");
    end

    // commit across a core reset that falls 6.5 ns after the CTRL write, as the core acknowledges
    case_setting("resets_commit", width, height, ratio, margin);
    commit(8, 8, RESET_RATIO, RESET_MARGIN);
    reg_write(RATIO, ratio);
    reg_write(MARGIN, margin);
    reg_write(FRAME_SIZE, size_word(width, height));
    what = "core reset 6.5 ns after a commit";
    action_with_core_reset(what, 2'b01, 6.5);
    if (cleared_in_reset[0]) fail($sformatf("%s: COMMIT_BUSY fell while rst_core_n was low", what));
    check_open_commit(what, width, height);

    // snapshot with results flowing, and a core reset 4 ns after the CTRL write
    load_case("resets_commit");
    feeder_on = 1'b1;
    send_case();
    while (delivered < 11) @(posedge clk_core);
    what = "core reset 4 ns after a snapshot";
    action_with_core_reset(what, 2'b10, 4.0);
    check_open_snapshot(what);

    // snapshot written 4.5 to 11.5 ns into a 32-cycle core reset, taken as the reset ends
    for (int step = 0; step < 8; step++) begin
      real into;
      into = 4.5 + step;
      master_start = fabric_cycle + 12;
      ahb_issue(CTRL, 1'b1, 32'h2, id);
      watch_start();
      timed_core_reset(fabric_edge_time(master_start + CTRL_EDGES) - into, 32.0 * period_ns);
      abandon_case();
      watch_until_clear(2'b10);
      what = $sformatf("snapshot written %0.1f ns into a core reset", into);
      if (cmd_done_time[id] - pin_fall < into - 0.01 || cmd_done_time[id] - pin_fall > into + 0.01) begin
        fail($sformatf("%s: the write ended %0.3f ns after rst_core_n fell", what, cmd_done_time[id] - pin_fall));
      end
      check_open_snapshot(what);
      if (snap_status != 32'h100) fail($sformatf("%s: SNAP_STATUS %08h, expected 00000100", what, snap_status));
    end

    // resets in each cycle of a commit transfer and the handshake after it
    for (int kind = 1; kind <= 3; kind++) begin
      for (int offset = -2; offset < 10; offset++) begin
        commit(8, 8, RESET_RATIO, RESET_MARGIN);
        reg_write(RATIO, ratio);
        reg_write(MARGIN, margin);
        reg_write(FRAME_SIZE, size_word(width, height));
        master_start = fabric_cycle + 4;
        trigger_cycle = master_start + offset;
        trigger_kind = kind;
        ahb_issue(CTRL, 1'b1, 32'h1, id, 3'b010, 2'b10, kind == 1 ? 0 : 2, 1'b0);
        watch_start();
        watch_until_clear(2'b01);
        if (kind[0]) abandon_case();
        what = $sformatf("reset kind %0d in cycle %0d of a commit", kind, offset);
        note($sformatf("%s, STATUS %0b after the fall", what, busy_at_fall));
        if (kind == 1 && busy_at_fall[0]) begin
          check_open_commit(what, width, height);
        end else begin
          snapshot(1'b0);
          allowed = (snap_size == size_word(width, height)) || (snap_size == size_word(RESET_WIDTH, RESET_HEIGHT))
                    || (kind == 2 && snap_size == size_word(8, 8));
          if (!allowed) fail($sformatf("%s left the size %08h", what, snap_size));
          core_width = int'(snap_size[10:0]);
          core_height = int'(snap_size[26:16]);
          core_ratio = -1;                      // either pair, so the next case commits its own
          core_margin = -1;
        end
      end
    end

    // resets in each cycle of a snapshot transfer, with results flowing
    for (int index = 0; index < 36; index++) begin
      int kind;
      int offset;
      longint low;
      longint high;
      bit fits;
      kind = (index < 12) ? 2 : (index < 24) ? 1 : 3;
      offset = index % 12 - 2;
      keep_traffic("resets_count");
      low = delivered;
      width = core_width;
      height = core_height;
      master_start = fabric_cycle + 4;
      trigger_cycle = master_start + offset;
      trigger_kind = kind;
      ahb_issue(CTRL, 1'b1, 32'h2, id, 3'b010, 2'b10, kind == 1 ? 0 : 2, 1'b0);
      watch_start();
      watch_until_clear(2'b10);
      high = delivered;
      if (kind[0]) abandon_case();
      what = $sformatf("reset kind %0d in cycle %0d of a snapshot", kind, offset);
      note($sformatf("%s, STATUS %0b after the fall", what, busy_at_fall));
      if (kind == 1 && busy_at_fall[1]) begin
        check_open_snapshot(what);
      end else begin
        read_snap();
        if (kind == 3) begin
          fits = snap_results == 0 && snap_occluded == 0 && snap_status[7:0] == 0
                 && (snap_size == 0 || snap_size == size_word(RESET_WIDTH, RESET_HEIGHT));
        end else begin
          fits = snap_counts_fit(low, high, 1'b0) && snap_status[7:0] == 0 && snap_size == size_word(width, height);
          if (kind == 2 && snap_results == 0 && snap_occluded == 0 && snap_status == 0 && snap_size == 0) fits = 1'b1;
        end
        if (!fits) begin
          fail($sformatf("%s: snapshot results %0d occluded %0d status %08h size %08h, delivered %0d to %0d",
                         what, snap_results, snap_occluded, snap_status, snap_size, low, high));
        end
      end
    end

    // a clean frame after all of it
    run_case("resets_end");
  endtask

  // FRAME BOUNDARY WITH LATER FRAMES BEGUN
  // Frames A, B and C of case boundary have one stripe each and go to slices 0, 1 and 2. The
  // feeder sends frame A whole and of B and C only the rows that boundary_rows allows.
  task automatic boundary_rows(input int frame, input int frame1_rows, input int frame0_rows);
    row_cap[1][frame] = frame1_rows;
    row_cap[0][frame] = frame0_rows;
  endtask

  task automatic boundary_start();
    load_case("boundary");
    if (case_mem[1] != 0) fail("case boundary does not start at slice 0");
    boundary_rows(1, 0, 0);
    boundary_rows(2, 0, 0);
    feeder_on = 1'b1;
    send_case();
  endtask

  function automatic bit feeder_settled();
    for (int k = 0; k < 8; k++) begin
      if (offered[0] == k || offered[1] == k || eligible(0, k) || eligible(1, k) || exp_ptr[k] != accepted0[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Every allowed row sent and every result taken: the block is not at a frame boundary
  task automatic boundary_settle(input string what);
    while (!feeder_settled()) @(posedge clk_core);
    core_cycles(50);
    snapshot(1'b0);
    if (snap_status != 0) fail($sformatf("%s: SNAP_STATUS %08h, expected 00000000", what, snap_status));
  endtask

  // A size commit must stay busy until frames B and C are complete at the old size and their
  // results are taken
  task automatic boundary_commit(input string what);
    int id;
    longint expected_total;
    longint commit_cycle;
    expected_total = results_total;
    for (int k = 0; k < 8; k++) expected_total += exp_count[k] - exp_ptr[k];
    reg_write(FRAME_SIZE, size_word(fr_width[0] + 1, fr_height[0] + 1));
    ahb_issue(CTRL, 1'b1, 32'h1, id);
    watch_start();
    ahb_wait(id);
    commit_cycle = cycle;
    core_cycles(1000);
    if (clear_cycle[0] >= 0) begin
      fail($sformatf("%s: COMMIT_BUSY fell %0d cycles after a size commit, with frames B and C incomplete", what,
                     clear_cycle[0] - commit_cycle));
    end

    // the rest of frames B and C
    for (int k = 0; k < 8; k++) begin
      row_cap[0][k] = NO_CAP;
      row_cap[1][k] = NO_CAP;
    end
    while (!frames_done(frame_count) && cycle - last_progress < 3000) @(posedge clk_core);
    if (!frames_done(frame_count)) begin
      fail($sformatf("%s: frames B and C stalled, %0d of their results missing", what,
                     expected_total - results_total));
      watch_stop();
      return;
    end
    watch_until_clear(2'b01);
    if (clear_results[0] < expected_total) begin
      fail($sformatf("%s: COMMIT_BUSY fell with %0d results of frames B and C still to come", what,
                     expected_total - clear_results[0]));
    end
    finish_case();
    core_width = fr_width[0] + 1;
    core_height = fr_height[0] + 1;
    snapshot(1'b0);
    if (snap_status != 32'h100 || snap_size != size_word(core_width, core_height)) begin
      fail($sformatf("%s: after the commit SNAP_STATUS %08h SNAP_SIZE %08h", what, snap_status, snap_size));
    end
  endtask

  // A stripe of more than 128 rows, which takes the row counts of the frame tracker past seven bits
  task automatic boundary_tall();
    logic [31:0] data;
    longint start;
    run_case("boundary_tall");
    if (job_count[0] != 1 || job_frame[0][0] != 0) fail("case boundary_tall does not go to slice 0");
    snapshot();
    if (snap_status != 32'h100 || snap_size != size_word(fr_width[0], fr_height[0])) begin
      fail($sformatf("after the %0d-row frame SNAP_STATUS %08h SNAP_SIZE %08h", fr_height[0], snap_status,
                     snap_size));
    end

    // a size commit, with nothing left to wait for
    reg_write(FRAME_SIZE, size_word(fr_width[0], fr_height[0] + 1));
    start_action(1);
    start = cycle;
    do reg_read(STATUS, data);
    while (data[0] && cycle - start < 1000);
    if (data[0]) begin
      fail($sformatf("COMMIT_BUSY still high 1000 cycles after a size commit that follows the %0d-row frame",
                     fr_height[0]));
      return;
    end
    core_height = fr_height[0] + 1;
    snapshot();
    if (snap_status != 32'h100 || snap_size != size_word(fr_width[0], core_height)) begin
      fail($sformatf("after the commit that follows the %0d-row frame SNAP_STATUS %08h SNAP_SIZE %08h",
                     fr_height[0], snap_status, snap_size));
    end
  endtask

  task automatic test_boundary();
    // frame A, then frame-1 rows 0 to 4 of B and 0 to 2 of C, and no frame-0 beat of either
    boundary_start();
    boundary_rows(1, 5, 0);
    boundary_settle("frame A complete and frame B begun");
    boundary_rows(2, 3, 0);
    boundary_settle("frames B and C begun on frame 1");
    boundary_commit("frames B and C begun on frame 1");
    core_reset();

    // frame A, then every frame-1 row of B and C, and frame-0 rows 0 to 2 of B and 0 to 4 of C
    boundary_start();
    boundary_rows(1, 8, 3);
    boundary_rows(2, 8, 5);
    boundary_settle("frames B and C begun on both streams");
    boundary_commit("frames B and C begun on both streams");
    core_reset();

    // a whole frame of 8 x 136 on slice 0
    boundary_tall();
  endtask

  task automatic test_errors();
    load_case("errors_bad");
    inject = 1'b1;
    inject_stream = '{0, 1};
    inject_slice = '{1, 2};
    inject_row = '{2, 1};
    inject_col = '{-1, 5};
    unchecked[1] = 1'b1;
    unchecked[2] = 1'b1;
    feeder_on = 1'b1;
    send_case();
    finish_case();
    while (cycle - last_progress < 3000) @(posedge clk_core);
    snapshot(1'b0);
    if (snap_status[7:0] != 8'b0000_0110) fail($sformatf("SNAP_STATUS %08h after errors on slices 1 and 2",
                                                         snap_status));
    core_reset();
    inject = 1'b0;
    check_reset_snapshot("the core reset after errors");
    run_case("errors_clean");
    snapshot();
    if (snap_status != 32'h100) fail($sformatf("SNAP_STATUS %08h after a clean frame", snap_status));
  endtask

  task automatic test_latency();
    isolate = 1'b1;
    phase_check = 1'b1;
    latency_bound = 2 * slot_period + 18 + 20;
    run_case("latency");
    $display("latency: beat to result %0d to %0d cycles, bound %0d", latency_min, latency_max, latency_bound);
  endtask

  // INITIAL RESET AND DISPATCH
  initial begin
    logic [31:0] id_value;
    int limit;
    offered[0] = -1;
    offered[1] = -1;
    turn[0] = 0;
    turn[1] = 0;
    occluded_log[0] = 0;
    for (int k = 0; k < 8; k++) begin
      rows_done[0][k] = 0;
      rows_done[1][k] = 0;
      slice_rows[k] = 0;
      row_cap[0][k] = NO_CAP;
      row_cap[1][k] = NO_CAP;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("errors=%d", error_lines));
    core_random = xorshift(32'h1234_5678 ^ 32'(seed));
    fabric_random = xorshift(32'h8765_4321 ^ 32'(seed));
    sequence_random = xorshift(32'h0BAD_CAFE ^ 32'(seed));
    if (!$value$plusargs("cycles=%d", limit)) limit = 600000;
    cycle_limit = limit;

    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_cycles(20);
    @(posedge clk_core) rst_core_n <= 1'b1;
    @(posedge clk_fabric) rst_fabric_n <= 1'b1;
    res_ready <= 1'b1;

    reg_read(ID, id_value);
    dot_channels = int'(id_value[7:0]);
    if (id_value[31:8] != 24'h4356_01 || (dot_channels != 32 && dot_channels != 16)) begin
      fail($sformatf("ID reads %08h", id_value));
      dot_channels = 32;
    end
    slot_period = 49 * 32 / dot_channels;
    phase_step = 6 * 32 / dot_channels;

    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "edges":        test_edges();
      "feeder":       test_feeder();
      "arith":        test_arith();
      "config":       test_config();
      "ahb":          test_ahb_shared();
      "resets":       test_resets();
      "boundary":     test_boundary();
      "errors":       test_errors();
      "latency":      test_latency();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
