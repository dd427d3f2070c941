// Two-beat input buffer of one feature stream, with a registered ready.
module cvo_input_buffer (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         ready_rst_n,   // clears the ready register one cycle ahead of rst_n
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [2:0]   in_slice,
  input  logic [4:0]   in_stripe,
  input  logic         in_last,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [2:0]   head_slice,
  output logic [4:0]   head_stripe,
  output logic         head_last,
  input  logic         pop
);

  logic       push;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] entry_load;

  assign push          = in_valid && in_ready;
  assign entry_load[0] = push && !write_pointer;
  assign entry_load[1] = push && write_pointer;

  // ENTRIES
  for (genvar i = 0; i < 2; i++) begin : gen_entry
    logic         entry_clk;
    logic [255:0] data;
    logic [2:0]   slice;
    logic [4:0]   stripe;
    logic         last;

    cvo_clock_gate u_gate (
      .clk        (clk_core),
      .enable     (entry_load[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data   <= in_data;
      slice  <= in_slice;
      stripe <= in_stripe;
      last   <= in_last;
    end
  end

  assign head_valid  = count != 2'd0;
  assign head_data   = read_pointer ? gen_entry[1].data   : gen_entry[0].data;
  assign head_slice  = read_pointer ? gen_entry[1].slice  : gen_entry[0].slice;
  assign head_stripe = read_pointer ? gen_entry[1].stripe : gen_entry[0].stripe;
  assign head_last   = read_pointer ? gen_entry[1].last   : gen_entry[0].last;

  // POINTERS AND COUNT
  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 2'd1;
    else if (pop && !push)
      count_next = count - 2'd1;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count <= count_next;
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
    end
  end

  // READY
  // Held low while rst_n is low, so that ready rises only after the buffer has left reset.
  always_ff @(posedge clk_core) begin
    if (!ready_rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= rst_n && count_next != 2'd2;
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

  assert property (@(posedge clk_core) disable iff (!rst_n || !reset_seen) !pop || head_valid);

endmodule
