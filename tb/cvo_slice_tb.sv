`timescale 1ns / 1ps

module cvo_slice_tb;

  import cvo_tb_pkg::*;

  localparam int SLOT_SPACING = 98;           // slot period at 16 channels, twice the one at 32
  localparam int QUEUE_BEATS  = 4;
  localparam int BUFFER_BEATS = 2;
  localparam int MAX_JOBS     = 8;
  localparam int SCORE_NONE   = -(1 << 20);
  localparam int MIN_LATENCY  = 49;
  localparam int MAX_LATENCY  = SLOT_SPACING + 20;
  localparam int CREDIT_DELAY = 12;           // slot_go to its frame-0 credit
  localparam int ERROR_DELAY  = 6;            // bad beat on the bus to sum_error

  // CLOCK
  real  period_ns;
  logic clk_core = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // DUT
  logic         rst_core_n = 1'b0;
  logic         bus_valid = 1'b0;
  logic         bus_frame = 1'b0;
  logic         bus_last = 1'b0;
  logic [4:0]   bus_stripe = '0;
  logic [255:0] bus_data = '0;
  logic         credit_frame0;
  logic         credit_frame1;
  logic         slot_ready;
  logic         slot_go = 1'b0;
  logic         sum_valid;
  logic [20:0]  sum_best;
  logic [20:0]  sum_second;
  logic [2:0]   sum_dx;
  logic [2:0]   sum_dy;
  logic         sum_edge;
  logic [4:0]   sum_stripe;
  logic         sum_error;
  logic [10:0]  cfg_width = 11'd8;
  logic [10:0]  cfg_height = 11'd8;
  logic [1:0]   scan_out;

  cvo_slice dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .bus_valid    (bus_valid),
    .bus_frame    (bus_frame),
    .bus_last     (bus_last),
    .bus_stripe   (bus_stripe),
    .bus_data     (bus_data),
    .credit_frame0(credit_frame0),
    .credit_frame1(credit_frame1),
    .slot_ready   (slot_ready),
    .slot_go      (slot_go),
    .sum_valid    (sum_valid),
    .sum_best     (sum_best),
    .sum_second   (sum_second),
    .sum_dx       (sum_dx),
    .sum_dy       (sum_dy),
    .sum_edge     (sum_edge),
    .sum_stripe   (sum_stripe),
    .sum_error    (sum_error),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .scan_in      (2'b00),
    .scan_out     (scan_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0)
  );

  // RUN STATE
  string       test_name;
  int          seed = 1;
  int          lead = 5;                    // frame-1 rows ahead of frame 0
  int          gap_percent = 0;             // idle bus cycles and late slot pulses
  int          ready_age = 0;               // cycles by which the slot_ready copy lags
  longint      cycle_limit = 200000;
  bit          verbose = 1'b0;
  logic [31:0] random_state = 32'h5EED_0001;
  int          errors = 0;
  longint      cycle = 0;
  longint      last_progress = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25) $display("[%0t ns] ERROR %s", $time, message);
  endfunction

  function automatic int next_random(input int range);
    random_state = xorshift(random_state);
    return int'(random_state % range);
  endfunction

  // STRIPE JOBS
  typedef struct {
    int width;
    int height;
    int stripe;
    int pattern;
    int number;       // frame number of the features
    int bad_stream;   // stream with a wrong last flag, -1 for none
    int bad_row;
    int bad_column;   // column of a stray last flag, -1 to drop the row's own
  } job_t;

  job_t jobs [MAX_JOBS];
  int   job_total = 0;
  int   job_base [MAX_JOBS];                // global row of the job's first row since the reset
  int   next_base = 0;

  function automatic int first_column(input int job, input int stream);
    return row_first(jobs[job].width, jobs[job].stripe, stream);
  endfunction

  function automatic int last_column(input int job, input int stream);
    return row_last(jobs[job].width, jobs[job].stripe, stream);
  endfunction

  // REFERENCE SUMMARY
  typedef struct packed {
    logic [20:0] best;
    logic [20:0] second;
    logic [2:0]  dx;
    logic [2:0]  dy;
    logic        edge_flag;
    logic [4:0]  stripe;
  } summary_t;

  typedef struct {
    summary_t fields;
    bit       checked;
    int       job;
    int       row;
    int       column;
  } pixel_t;

  function automatic int dot(input logic [255:0] a, input logic [255:0] b);
    int sum;
    sum = 0;
    for (int c = 0; c < 32; c++) begin
      sum += int'($signed(a[8*c +: 8])) * int'($signed(b[8*c +: 8]));
    end
    return sum;
  endfunction

  function automatic summary_t reference(input int job, input int y, input int x);
    logic [255:0] pixel;
    logic [255:0] neighbour;
    int           score [49];
    bit           included [49];
    int           best;
    int           best_index;
    int           second;
    bit           edge_flag;
    summary_t     result;
    pixel      = beat_data(jobs[job].pattern, seed, jobs[job].number, 0, y, x);
    best       = 0;
    best_index = -1;
    second     = SCORE_NONE;
    edge_flag  = 1'b0;

    // best, lowest index on a tie
    for (int index = 0; index < 49; index++) begin
      int column;
      int row;
      column        = x + index % 7 - 3;
      row           = y + index / 7 - 3;
      included[index] = column >= 0 && column < jobs[job].width && row >= 0 && row < jobs[job].height;
      score[index]  = 0;
      if (!included[index]) begin
        edge_flag = 1'b1;
      end else begin
        neighbour    = beat_data(jobs[job].pattern, seed, jobs[job].number, 1, row, column);
        score[index] = dot(pixel, neighbour);
        if (best_index < 0 || score[index] > best) begin
          best       = score[index];
          best_index = index;
        end
      end
    end

    // second, outside the best's 3x3 neighbourhood
    for (int index = 0; index < 49; index++) begin
      int column_step;
      int row_step;
      column_step = index % 7 - best_index % 7;
      row_step    = index / 7 - best_index / 7;
      if (included[index] && (column_step > 1 || column_step < -1 || row_step > 1 || row_step < -1)
          && score[index] > second) begin
        second = score[index];
      end
    end

    result.best      = 21'(best);
    result.second    = 21'(second);
    result.dx        = 3'(best_index % 7);
    result.dy        = 3'(best_index / 7);
    result.edge_flag = edge_flag;
    result.stripe    = 5'(jobs[job].stripe);
    return result;
  endfunction

  // FEEDER STATE
  bit  feeder_on = 1'b0;
  int  jobs_open = 0;                       // jobs the feeder may send
  int  feed_job [2] = '{0, 0};
  int  feed_row [2] = '{0, 0};
  int  feed_offset [2] = '{0, 0};           // beat within the stripe row
  int  rows_sent [2] = '{0, 0};             // whole stripe rows since the reset
  int  credits [2] = '{0, 0};
  int  turn = 0;

  // PIXEL AND SUMMARY STATE
  pixel_t   expected [$];
  longint   go_cycles [$];                  // slot pulses waiting for their summary
  longint   credit_waits [$];               // slot pulses waiting for their frame-0 credit
  int       waiting_pixels = 0;             // frame-0 beats sent and not yet started
  longint   last_go = -1000;
  int       initial_credits [2];            // credits due after the reset
  longint   first_credit [2];
  longint   release_cycle = 0;
  longint   error_sent = -1;                // cycle of the bad beat since the reset
  longint   summary_latency = -1;           // slot_go to sum_valid, the same for every pixel
  int       reset_age = 0;
  bit [3:0] ready_history = '0;
  bit       prev_slot_ready = 1'b0;
  bit       prev_sum_valid = 1'b0;
  bit       summary_seen = 1'b0;            // a summary since the reset
  summary_t prev_summary = '0;

  int beats_sent [2];
  int pixels_started = 0;
  int summaries = 0;
  int total_summaries = 0;
  int total_compared = 0;

  // RESET BOOKKEEPING
  task automatic clear_state();
    credits[0]        = 0;
    credits[1]        = 0;
    initial_credits   = '{QUEUE_BEATS, BUFFER_BEATS};
    first_credit      = '{-1, -1};
    beats_sent        = '{0, 0};
    pixels_started    = 0;
    summaries         = 0;
    waiting_pixels    = 0;
    error_sent        = -1;
    ready_history     = '0;
    prev_slot_ready   = 1'b0;
    prev_sum_valid    = 1'b0;
    summary_seen      = 1'b0;
    expected.delete();
    go_cycles.delete();
    credit_waits.delete();
  endtask

  // Outputs must be low from the third edge with the reset pin low, after the
  // slice's own reset stage and one register stage
  task automatic check_in_reset();
    reset_age++;
    if (reset_age >= 3 && (credit_frame0 || credit_frame1 || slot_ready || sum_valid || sum_error)) begin
      fail($sformatf("credit_frame0 %b credit_frame1 %b slot_ready %b sum_valid %b sum_error %b in reset",
                     credit_frame0, credit_frame1, slot_ready, sum_valid, sum_error));
    end
    release_cycle = cycle + 1;
  endtask

  // CREDIT CHECKS
  task automatic check_credits();
    logic [1:0] pulse;
    pulse = {credit_frame1, credit_frame0};
    for (int stream = 0; stream < 2; stream++) begin
      if (pulse[stream]) begin
        credits[stream]++;
        if (credits[stream] > (stream ? BUFFER_BEATS : QUEUE_BEATS)) begin
          fail($sformatf("credit_frame%0d raises the credit count to %0d", stream, credits[stream]));
        end
        if (initial_credits[stream] > 0) begin
          if (first_credit[stream] < 0) first_credit[stream] = cycle;
          initial_credits[stream]--;
          if (initial_credits[stream] == 0
              && cycle - first_credit[stream] != (stream ? BUFFER_BEATS : QUEUE_BEATS) - 1) begin
            fail($sformatf("reset credits of frame %0d spread over %0d cycles", stream,
                           cycle - first_credit[stream] + 1));
          end
        end else if (stream == 0) begin
          if (credit_waits.size() == 0) fail("credit_frame0 with no pixel started");
          else void'(credit_waits.pop_front());
        end
      end
    end
    if (cycle - release_cycle == 12 && (initial_credits[0] != 0 || initial_credits[1] != 0)) begin
      fail($sformatf("%0d frame-0 and %0d frame-1 credits not returned 12 cycles after the reset",
                     initial_credits[0], initial_credits[1]));
    end
    if (credit_waits.size() != 0 && cycle - credit_waits[0] > CREDIT_DELAY) begin
      fail($sformatf("no frame-0 credit within %0d cycles of the slot pulse", CREDIT_DELAY));
      void'(credit_waits.pop_front());
    end
  endtask

  // SLOT HANDSHAKE CHECKS
  // slot_ready falls two edges after the pulse
  task automatic check_slot();
    if (prev_slot_ready && !slot_ready && cycle - last_go > 4) begin
      fail("slot_ready fell without a slot_go");
    end
    if (slot_ready && waiting_pixels == 0 && cycle - last_go > 4) begin
      fail("slot_ready with no frame-0 beat waiting");
    end
    prev_slot_ready = slot_ready;
    ready_history   = {ready_history[2:0], slot_ready};
  endtask

  // SUMMARY CHECKS
  function automatic string changed_fields(input summary_t old_fields, input summary_t new_fields);
    string names;
    names = "";
    if (old_fields.best != new_fields.best) names = {names, " sum_best"};
    if (old_fields.second != new_fields.second) names = {names, " sum_second"};
    if (old_fields.dx != new_fields.dx) names = {names, " sum_dx"};
    if (old_fields.dy != new_fields.dy) names = {names, " sum_dy"};
    if (old_fields.edge_flag != new_fields.edge_flag) names = {names, " sum_edge"};
    if (old_fields.stripe != new_fields.stripe) names = {names, " sum_stripe"};
    return names;
  endfunction

  task automatic check_summary();
    summary_t current;
    pixel_t   pixel;
    longint   latency;
    current = '{sum_best, sum_second, sum_dx, sum_dy, sum_edge, sum_stripe};

    // The fields are not defined after a reset, so the hold rule starts at the first summary
    if (summary_seen && !sum_valid && current != prev_summary) begin
      fail($sformatf("summary changed%s while sum_valid was low", changed_fields(prev_summary, current)));
    end
    if (sum_valid && prev_sum_valid) fail("sum_valid high for two cycles");

    if (sum_valid) begin
      summary_seen = 1'b1;
      summaries++;
      total_summaries++;
      last_progress = cycle;
      if (go_cycles.size() == 0) begin
        fail("summary with no pixel started");
      end else begin
        latency = cycle - go_cycles.pop_front();
        if (latency < MIN_LATENCY || latency > MAX_LATENCY) begin
          fail($sformatf("summary %0d cycles after its slot_go, against %0d to %0d", latency, MIN_LATENCY,
                         MAX_LATENCY));
        end
        if (summary_latency < 0) summary_latency = latency;
        if (latency != summary_latency) begin
          fail($sformatf("summary %0d cycles after its slot_go, against %0d for the first", latency,
                         summary_latency));
        end
      end
      if (expected.size() == 0) begin
        fail("summary with no frame-0 beat sent");
      end else begin
        pixel = expected.pop_front();
        if (verbose) begin
          $display("SUMMARY job %0d row %0d column %0d best %0d second %0d dx %0d dy %0d edge %0d stripe %0d",
                   pixel.job, pixel.row, pixel.column, $signed(sum_best), $signed(sum_second), sum_dx, sum_dy,
                   sum_edge, sum_stripe);
        end
        if (pixel.checked) begin
          total_compared++;
          if (current != pixel.fields) begin
            fail($sformatf("job %0d row %0d column %0d: summary %0d %0d (%0d,%0d) %0d %0d, expected %0d %0d (%0d,%0d) %0d %0d",
                           pixel.job, pixel.row, pixel.column, $signed(current.best), $signed(current.second),
                           current.dx, current.dy, current.edge_flag, current.stripe, $signed(pixel.fields.best),
                           $signed(pixel.fields.second), pixel.fields.dx, pixel.fields.dy,
                           pixel.fields.edge_flag, pixel.fields.stripe));
          end
        end
      end
    end
    prev_summary   = current;
    prev_sum_valid = sum_valid;
  endtask

  // FEEDER ERROR CHECK
  task automatic check_error();
    if (error_sent < 0 && sum_error) begin
      fail("sum_error set with no feeder error");
    end
    if (error_sent >= 0 && cycle - error_sent > ERROR_DELAY && !sum_error) begin
      fail($sformatf("sum_error low %0d cycles after a wrong last flag", cycle - error_sent));
      error_sent = cycle;
    end
  endtask

  // SLOT PULSES
  task automatic drive_slot_go();
    bit ready_copy;
    ready_copy = ready_history[ready_age];
    slot_go <= 1'b0;
    if (ready_copy && cycle - last_go >= SLOT_SPACING && next_random(100) >= gap_percent) begin
      slot_go <= 1'b1;
      last_go = cycle;
      last_progress = cycle;
      go_cycles.push_back(cycle);
      credit_waits.push_back(cycle);
      waiting_pixels--;
      pixels_started++;
    end
  endtask

  // BUS BEATS
  // Frame-1 row g waits for frame-0 row g-lead, and frame-0 row r for frame-1
  // row min(r+3, HEIGHT-1) of its stripe, both on the global row count
  function automatic bit beat_allowed(input int stream);
    int job;
    int row;
    job = feed_job[stream];
    if (!feeder_on || job >= jobs_open || credits[stream] == 0) return 1'b0;
    row = feed_row[stream];
    if (stream == 1) return rows_sent[0] >= job_base[job] + row - lead + 1;
    return rows_sent[1] >= job_base[job] + ((row + 3 < jobs[job].height) ? row + 3 : jobs[job].height - 1) + 1;
  endfunction

  task automatic send_beat(input int stream);
    int     job;
    int     row;
    int     column;
    bit     last;
    pixel_t pixel;
    job    = feed_job[stream];
    row    = feed_row[stream];
    column = first_column(job, stream) + feed_offset[stream];
    last   = column == last_column(job, stream);
    if (jobs[job].bad_stream == stream && jobs[job].bad_row == row
        && (jobs[job].bad_column < 0 ? last : column == jobs[job].bad_column)) begin
      last = !last;
      if (error_sent < 0) error_sent = cycle;
    end

    bus_valid  <= 1'b1;
    bus_frame  <= 1'(stream);
    bus_last   <= last;
    bus_stripe <= 5'(jobs[job].stripe);
    bus_data   <= beat_data(jobs[job].pattern, seed, jobs[job].number, stream, row, column);
    credits[stream]--;
    beats_sent[stream]++;
    last_progress = cycle;

    if (stream == 0) begin
      pixel.fields  = reference(job, row, column);
      pixel.checked = jobs[job].bad_stream < 0;
      pixel.job     = job;
      pixel.row     = row;
      pixel.column  = column;
      expected.push_back(pixel);
      waiting_pixels++;
    end

    if (column == last_column(job, stream)) begin
      feed_offset[stream] = 0;
      rows_sent[stream]++;
      feed_row[stream]++;
      if (feed_row[stream] == jobs[job].height) begin
        feed_row[stream] = 0;
        feed_job[stream]++;
      end
    end else begin
      feed_offset[stream]++;
    end
  endtask

  // Idle cycles carry random bus contents, which the slice must ignore
  task automatic drive_bus();
    bit allowed [2];
    int stream;
    allowed[0] = beat_allowed(0);
    allowed[1] = beat_allowed(1);
    stream = -1;
    if (next_random(100) >= gap_percent) begin
      if (allowed[0] && allowed[1]) stream = turn;
      else if (allowed[0]) stream = 0;
      else if (allowed[1]) stream = 1;
    end
    if (stream >= 0) begin
      send_beat(stream);
      turn = 1 - stream;
    end else begin
      bus_valid  <= 1'b0;
      bus_frame  <= 1'(next_random(2));
      bus_last   <= 1'(next_random(2));
      bus_stripe <= 5'(next_random(32));
      bus_data   <= {8{random_state}};
    end
  endtask

  // CORE CYCLE
  always @(posedge clk_core) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d clk_core cycles", cycle));
      finish_run();
    end
    if (cycle - last_progress > 5000) begin
      fail("no beat, slot pulse or summary for 5000 cycles");
      finish_run();
    end

    if (!rst_core_n) begin
      check_in_reset();
      clear_state();
      bus_valid <= 1'b0;
      slot_go   <= 1'b0;
    end else begin
      reset_age = 0;
      check_credits();
      check_slot();
      check_summary();
      check_error();
      drive_slot_go();
      drive_bus();
    end
  end

  // SEQUENCE STEPS
  // These run on the falling edge, so the core cycle never races them
  task automatic add_job(input int width, input int height, input int stripe, input int pattern);
    jobs[job_total] = '{width, height, stripe, (pattern + seed - 1) % 7, job_total, -1, 0, 0};
    job_total++;
  endtask

  task automatic open_job(input int job);
    job_base[job] = next_base;
    next_base += jobs[job].height;
    jobs_open = job + 1;
  endtask

  task automatic core_reset();
    rst_core_n = 1'b0;
    feeder_on  = 1'b0;
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // After a reset the slice counts rows from zero again
  task automatic restart_feeder(input int job);
    feed_job    = '{job, job};
    feed_row    = '{0, 0};
    feed_offset = '{0, 0};
    rows_sent   = '{0, 0};
    next_base   = 0;
    cfg_width   = 11'(jobs[job].width);
    cfg_height  = 11'(jobs[job].height);
    open_job(job);
    feeder_on = 1'b1;
  endtask

  function automatic bit idle();
    return feed_job[0] == jobs_open && feed_job[1] == jobs_open && waiting_pixels == 0 && go_cycles.size() == 0
        && expected.size() == 0;
  endfunction

  // At a frame boundary every credit is back with the feeder
  task automatic wait_idle();
    while (!idle()) @(negedge clk_core);
    repeat (20) @(negedge clk_core);
    if (credits[0] != QUEUE_BEATS || credits[1] != BUFFER_BEATS) begin
      fail($sformatf("idle with %0d frame-0 and %0d frame-1 credits", credits[0], credits[1]));
    end
    if (beats_sent[0] != pixels_started || pixels_started != summaries) begin
      fail($sformatf("%0d frame-0 beats, %0d slot pulses and %0d summaries since the reset", beats_sent[0],
                     pixels_started, summaries));
    end
  endtask

  task automatic new_size(input int job);
    wait_idle();
    cfg_width  = 11'(jobs[job].width);
    cfg_height = 11'(jobs[job].height);
    repeat (4) @(negedge clk_core);
    open_job(job);
  endtask

  // A reset pulse that starts on a cycle with a beat on the bus
  task automatic reset_on_beat(input int after_summaries);
    while (summaries < after_summaries || !bus_valid) @(negedge clk_core);
    core_reset();
  endtask

  // RUNS
  // Stripes of different indices, sizes and widths, two of one size back to back
  task automatic run_stripes();
    add_job(8, 8, 0, MOTION);
    add_job(124, 8, 2, TIES);
    add_job(124, 8, 1, MOTION);
    add_job(1748, 9, 30, EXTREME);
    core_reset();
    restart_feeder(0);
    new_size(1);
    open_job(2);
    new_size(3);
    wait_idle();
  endtask

  // Resets in mid-traffic, each feeder error alone, then a clean stripe
  task automatic run_resets();
    add_job(66, 10, 1, MOTION);
    add_job(8, 8, 0, RANDOM);
    add_job(8, 8, 0, SMALL);
    add_job(66, 8, 1, INDEX);
    jobs[1].bad_stream = 1;
    jobs[1].bad_row    = 2;
    jobs[1].bad_column = 4;
    jobs[2].bad_stream = 0;
    jobs[2].bad_row    = 1;
    jobs[2].bad_column = -1;
    core_reset();
    restart_feeder(0);
    reset_on_beat(15);
    restart_feeder(1);
    reset_on_beat(12);
    restart_feeder(2);
    reset_on_beat(12);
    restart_feeder(3);
    wait_idle();
  endtask

  task automatic finish_run();
    $display("slice bench %s: %0d summaries, %0d compared with the reference, slot_go to sum_valid %0d cycles, %0d cycles in all",
             test_name, total_summaries, total_compared, summary_latency, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "stripes";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("cycles=%d", cycle_limit));
    verbose      = $test$plusargs("verbose");
    random_state = 32'h5EED_0000 ^ 32'(seed);
    ready_age    = seed % 4;
    clear_state();

    @(negedge clk_core);
    case (test_name)
      "stripes": run_stripes();
      "resets":  run_resets();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
