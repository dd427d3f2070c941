// Eight frame-1 row stores with their write schedule and the candidate read select.
module cvo_line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // FRAME-1 WRITES
  input  logic         beat_valid,
  input  logic [5:0]   beat_address,
  input  logic [3:0]   beat_row,
  input  logic         beat_row_end,
  output logic         beat_write,
  input  logic [255:0] write_data,
  input  logic [3:0]   rows_done,     // frame-0 rows done, modulo 16
  output logic [3:0]   rows_written,  // frame-1 rows written, modulo 16

  // CANDIDATE READS
  input  logic [7:0]   read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] candidate
);

  // WRITE PERMISSION
  // Row g overwrites row g-8, whose last reader is frame-0 row g-5
  logic [3:0] row_lead;

  assign row_lead   = beat_row - rows_done;
  assign beat_write = beat_valid && row_lead <= 4'd4;

  // WRITE STAGE
  logic [7:0] write_enable;
  logic [5:0] write_address;
  logic       write_row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable  <= 8'd0;
      write_row_end <= 1'b0;
    end else begin
      write_enable  <= beat_write ? 8'd1 << beat_row[2:0] : 8'd0;
      write_row_end <= beat_write && beat_row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write) begin
      write_address <= beat_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_written <= 4'd0;
    end else if (write_row_end) begin
      rows_written <= rows_written + 4'd1;
    end
  end

  // ROW STORES
  logic         sram_hold;
  logic [255:0] read_data [8];

  assign sram_hold = test_mode && scan_en;

  for (genvar store = 0; store < 8; store++) begin : g_store
    cvo_sram_64x256 u_sram (
      .clk       (clk),
      .enable    ((read_enable[store] || write_enable[store]) && !sram_hold),
      .write     (write_enable[store]),
      .address   (write_enable[store] ? write_address : read_address),
      .write_data(write_data),
      .read_data (read_data[store])
    );
  end

  // READ SELECT
  logic [7:0]   read_select;
  logic [255:0] selected;
  logic         candidate_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 8'd0;
    end else begin
      read_select <= read_enable;
    end
  end

  always_comb begin
    selected = '0;
    for (int store = 0; store < 8; store++) begin
      selected = selected | ({256{read_select[store]}} & read_data[store]);
    end
  end

  // At 16 channels the register holds each candidate for both halves
  cvo_clock_gate u_candidate_gate (
    .clk        (clk),
    .enable     (|read_select),
    .test_enable(scan_en),
    .gated_clk  (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate <= selected;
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

  // READ AND WRITE NEVER MEET
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((read_enable & write_enable) == 8'd0);
    end
  end

endmodule
