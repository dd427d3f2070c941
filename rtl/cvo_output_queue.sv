// Sixteen-entry output queue and the output register driving res_.
module cvo_output_queue (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        ready_rst_n,   // clears res_valid one cycle ahead of rst_n
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_slice,
  input  logic [4:0]  in_stripe,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic [2:0]  res_slice,
  output logic [4:0]  res_stripe,

  output logic        result_taken,      // registered handshake, returns a queue credit
  output logic        result_occluded,
  output logic        queue_empty
);

  localparam int DEPTH = 16;

  logic [4:0]  write_pointer;     // top bit tells a full queue from an empty one
  logic [4:0]  read_pointer;
  logic        load_output;
  logic [39:0] entry_word [DEPTH];
  logic [39:0] head_word;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic        entry_clk;
    logic [39:0] word;

    cvo_clock_gate u_gate (
      .clk        (clk_core),
      .enable     (in_valid && write_pointer[3:0] == 4'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= {in_stripe, in_slice, in_data};

    assign entry_word[i] = word;
  end

  assign head_word   = entry_word[read_pointer[3:0]];
  assign queue_empty = write_pointer == read_pointer;
  assign load_output = !queue_empty && (!res_valid || res_ready);

  // POINTERS
  // No occupancy count, so that res_ready reaches only the read pointer and the output register.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
    end else begin
      if (in_valid)
        write_pointer <= write_pointer + 5'd1;
      if (load_output)
        read_pointer <= read_pointer + 5'd1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk_core) begin
    if (!ready_rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= rst_n && (load_output || (res_valid && !res_ready));
  end

  always_ff @(posedge clk_core) begin
    if (load_output)
      {res_stripe, res_slice, res_data} <= head_word;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      result_taken    <= 1'b0;
      result_occluded <= 1'b0;
    end else begin
      result_taken    <= res_valid && res_ready;
      result_occluded <= res_valid && res_ready && res_data[31];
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

  always_ff @(posedge clk_core) begin
    reset_run <= rst_n ? 3'd0 : reset_run == 3'd7 ? 3'd7 : reset_run + 3'd1;
    if (!rst_n && reset_run == 3'd7)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen)
    !(in_valid && write_pointer == {!read_pointer[4], read_pointer[3:0]}));

endmodule
