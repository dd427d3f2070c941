// Scan shift bench for the stitched netlist of the slice or the top.
module scan_shift_tb #(
  parameter bit TOP_LEVEL = 1'b0
);

  localparam int CHAINS = TOP_LEVEL ? 18 : 2;

  // SHIFT CLOCK
  // 100 MHz, the tester's shift rate. Both clock pins take the same clock.
  logic shift_clk;

  initial begin
    shift_clk = 1'b0;
    forever #5ns shift_clk = ~shift_clk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // NETLIST UNDER TEST
  // Scan enable and test mode stay high and both resets inactive for the
  // whole run. Functional inputs are held at zero.
  if (TOP_LEVEL) begin : g_top
    cvo_top dut (
      .clk_core     (shift_clk),
      .clk_fabric   (shift_clk),
      .rst_core_n   (1'b1),
      .rst_fabric_n (1'b1),
      .feat0_valid  (1'b0),
      .feat0_ready  (),
      .feat0_data   ('0),
      .feat0_slice  ('0),
      .feat0_stripe ('0),
      .feat0_last   (1'b0),
      .feat1_valid  (1'b0),
      .feat1_ready  (),
      .feat1_data   ('0),
      .feat1_slice  ('0),
      .feat1_stripe ('0),
      .feat1_last   (1'b0),
      .res_valid    (),
      .res_ready    (1'b0),
      .res_data     (),
      .res_slice    (),
      .res_stripe   (),
      .ahb_hsel     (1'b0),
      .ahb_haddr    ('0),
      .ahb_htrans   ('0),
      .ahb_hwrite   (1'b0),
      .ahb_hsize    ('0),
      .ahb_hwdata   ('0),
      .ahb_hready   (1'b1),
      .ahb_hreadyout(),
      .ahb_hresp    (),
      .ahb_hrdata   (),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .scan_en      (1'b1),
      .test_mode    (1'b1)
    );
  end else begin : g_slice
    cvo_slice dut (
      .clk_core     (shift_clk),
      .rst_core_n   (1'b1),
      .bus_valid    (1'b0),
      .bus_frame    (1'b0),
      .bus_last     (1'b0),
      .bus_stripe   ('0),
      .bus_data     ('0),
      .credit_frame0(),
      .credit_frame1(),
      .slot_ready   (),
      .slot_go      (1'b0),
      .sum_valid    (),
      .sum_best     (),
      .sum_second   (),
      .sum_dx       (),
      .sum_dy       (),
      .sum_edge     (),
      .sum_stripe   (),
      .sum_error    (),
      .cfg_width    ('0),
      .cfg_height   ('0),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .scan_en      (1'b1),
      .test_mode    (1'b1)
    );
  end

  // PATTERN
  // Every chain gets its own xorshift sequence, so a chain that picks up
  // another chain's flops matches at no delay.
  function automatic logic [31:0] next_state(logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // RECORD
  int cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // SHIFT AND REPORT
  // The input bit of cycle k is driven after the falling edge and the output
  // is sampled before the next rising edge, so a chain of n flops returns the
  // bit of cycle k in cycle k + n, inverted when n is odd.
  initial begin
    logic [31:0] state [CHAINS];

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +cycles=N is missing");
    end
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[cycle][chain] = state[chain][31];
      end
      scan_in = sent[cycle];
      #1ns;
      seen[cycle] = scan_out;
    end

    // One line per chain. The signature and the count of ones cover the
    // second half of the run, where every chain up to half the run is flushed.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic inverted;
      int ones;
      logic [31:0] signature;

      length = -1;
      inverted = 1'b0;
      for (int delay = 0; delay <= cycles / 2 && length < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          bit same;
          same = 1'b1;
          for (int cycle = delay; cycle < cycles && same; cycle++) begin
            same = seen[cycle][chain] === (sent[cycle - delay][chain] ^ delay[0] ^ polarity[0]);
          end
          if (same) begin
            length = delay;
            inverted = polarity[0];
          end
        end
      end

      ones = 0;
      signature = '1;
      for (int cycle = cycles / 2; cycle < cycles; cycle++) begin
        ones += int'(seen[cycle][chain] === 1'b1);
        signature = {signature[30:0], 1'b0} ^ (signature[31] ^ seen[cycle][chain] ? 32'h04C1_1DB7 : 32'h0);
      end

      $display("SCAN_CHAIN index=%0d length=%0d inverted=%0d ones=%0d window=%0d signature=%08h",
               chain, length, inverted, ones, cycles - cycles / 2, signature);
    end
    $display("SCAN_DONE chains=%0d cycles=%0d", CHAINS, cycles);
    $finish;
  end

endmodule
