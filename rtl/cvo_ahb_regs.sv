// AHB-Lite register slave and the fabric side of the commit and snapshot crossings.
module cvo_ahb_regs
  import cvo_pkg::*;
(
  input  logic        clk_fabric,
  input  logic        rst_n,
  input  logic        ready_rst_n,          // clears hreadyout and hresp one cycle ahead of rst_n
  input  logic        scan_en,
  input  logic        core_reset_n,         // rst_core_n through a clk_fabric synchronizer

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        commit_request,
  output logic [7:0]  commit_ratio,         // held set, no reset
  output logic [19:0] commit_margin,
  output logic [10:0] commit_width,
  output logic [10:0] commit_height,
  input  logic        commit_acknowledge,   // clk_core

  output logic        snapshot_request,
  input  logic        snapshot_acknowledge, // clk_core
  input  logic [31:0] snapshot_results,     // core held set
  input  logic [31:0] snapshot_occluded,
  input  logic [8:0]  snapshot_status,
  input  logic [10:0] snapshot_width,
  input  logic [10:0] snapshot_height
);

  localparam logic [5:0] ADDR_ID            = 6'h00;
  localparam logic [5:0] ADDR_CTRL          = 6'h01;
  localparam logic [5:0] ADDR_STATUS        = 6'h02;
  localparam logic [5:0] ADDR_RATIO         = 6'h03;
  localparam logic [5:0] ADDR_MARGIN        = 6'h04;
  localparam logic [5:0] ADDR_FRAME_SIZE    = 6'h05;
  localparam logic [5:0] ADDR_SNAP_RESULTS  = 6'h06;
  localparam logic [5:0] ADDR_SNAP_OCCLUDED = 6'h07;
  localparam logic [5:0] ADDR_SNAP_STATUS   = 6'h08;
  localparam logic [5:0] ADDR_SNAP_SIZE     = 6'h09;

  localparam logic [31:0] ID_VALUE = {16'h4356, 8'h01, 8'(DOT_CHANNELS)};

  // Data phase states. The response registers follow from the next state.
  typedef enum logic [2:0] {
    PHASE_START,    // after reset: a held address phase is carried out from here
    PHASE_NORMAL,   // OKAY, ready
    PHASE_CHECK,    // wait state, the write data decide the response
    PHASE_WRITE,    // OKAY, ready, checked write
    PHASE_ERROR1,   // ERROR, not ready
    PHASE_ERROR2    // ERROR, ready
  } phase_t;

  logic        address_valid;      // address phase registers, no reset
  logic [7:0]  address;
  logic        address_write;
  logic [2:0]  address_size;

  phase_t      phase;
  phase_t      phase_next;
  phase_t      incoming_class;
  phase_t      held_class;
  logic        data_error;
  logic        complete;

  logic        commit_busy;
  logic        snapshot_busy;

  logic        write_ratio;
  logic        write_margin;
  logic        write_frame_size;
  logic        write_ctrl;
  logic        commit_start;
  logic        snapshot_start;
  logic        snapshot_copy;

  logic        ratio_clk;
  logic        margin_clk;
  logic        frame_size_clk;
  logic        held_clk;
  logic        snap_clk;

  logic [7:0]  ratio;
  logic [19:0] margin;
  logic [10:0] frame_width;
  logic [10:0] frame_height;
  logic [31:0] snap_results;
  logic [31:0] snap_occluded;
  logic [8:0]  snap_status;
  logic [10:0] snap_width;
  logic [10:0] snap_height;

  // IDLE and BUSY are told apart by htrans[1] alone, and FRAME_SIZE ignores its top bits.
  logic unused_inputs;
  assign unused_inputs = ^{ahb_htrans[0], ahb_hwdata[31:27]};

  // ADDRESS PHASE
  // No reset, so that an address phase presented during reset is kept.
  always_ff @(posedge clk_fabric) begin
    if (ahb_hready) begin
      address_valid <= ahb_hsel && ahb_htrans[1];
      address       <= ahb_haddr;
      address_write <= ahb_hwrite;
      address_size  <= ahb_hsize;
    end
  end

  function automatic phase_t classify(input logic       valid,
                                      input logic [7:0] byte_address,
                                      input logic       write,
                                      input logic [2:0] size);
    logic [5:0] word;
    word = byte_address[7:2];
    if (!valid)
      classify = PHASE_NORMAL;
    else if (size != 3'b010 || byte_address[1:0] != 2'b00 || word > ADDR_SNAP_SIZE)
      classify = PHASE_ERROR1;
    else if (!write)
      classify = PHASE_NORMAL;
    else if (word == ADDR_CTRL || word == ADDR_FRAME_SIZE)
      classify = PHASE_CHECK;
    else if (word == ADDR_RATIO || word == ADDR_MARGIN)
      classify = PHASE_NORMAL;
    else
      classify = PHASE_ERROR1;
  endfunction

  assign incoming_class = classify(ahb_hsel && ahb_htrans[1], ahb_haddr, ahb_hwrite, ahb_hsize);
  assign held_class     = classify(address_valid, address, address_write, address_size);

  always_comb begin
    if (address[7:2] == ADDR_FRAME_SIZE)
      data_error = ahb_hwdata[10:0] < 11'd8 || ahb_hwdata[10:0] > 11'd1856 || ahb_hwdata[26:16] < 11'd8;
    else
      data_error = (ahb_hwdata[0] && commit_busy) || (ahb_hwdata[1] && snapshot_busy);
  end

  // DATA PHASE
  always_comb begin
    case (phase)
      PHASE_START:
        if (address_valid)
          phase_next = held_class;
        else if (ahb_hready)
          phase_next = incoming_class;
        else
          phase_next = PHASE_NORMAL;
      PHASE_CHECK:
        phase_next = data_error ? PHASE_ERROR1 : PHASE_WRITE;
      PHASE_ERROR1:
        phase_next = PHASE_ERROR2;
      default:
        phase_next = ahb_hready ? incoming_class : PHASE_NORMAL;
    endcase
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_n)
      phase <= PHASE_START;
    else
      phase <= phase_next;
  end

  // Both are held low while rst_n is low, so the held transfer waits for the logic.
  always_ff @(posedge clk_fabric) begin
    if (!ready_rst_n) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
    end else begin
      ahb_hreadyout <= rst_n && (phase_next == PHASE_NORMAL || phase_next == PHASE_WRITE
                                 || phase_next == PHASE_ERROR2);
      ahb_hresp     <= rst_n && (phase_next == PHASE_ERROR1 || phase_next == PHASE_ERROR2);
    end
  end

  // A write takes effect at the end of the cycle that completes it with OKAY.
  assign complete = ahb_hreadyout && !ahb_hresp && address_valid && address_write
                    && (phase == PHASE_NORMAL || phase == PHASE_WRITE);

  assign write_ratio      = complete && address[7:2] == ADDR_RATIO;
  assign write_margin     = complete && address[7:2] == ADDR_MARGIN;
  assign write_frame_size = complete && phase == PHASE_WRITE && address[7:2] == ADDR_FRAME_SIZE;
  assign write_ctrl       = complete && phase == PHASE_WRITE && address[7:2] == ADDR_CTRL;
  assign commit_start     = write_ctrl && ahb_hwdata[0] && !commit_busy;
  assign snapshot_start   = write_ctrl && ahb_hwdata[1] && !snapshot_busy;

  // SHADOW REGISTERS
  cvo_clock_gate u_ratio_gate (
    .clk        (clk_fabric),
    .enable     (write_ratio || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (ratio_clk)
  );

  always_ff @(posedge ratio_clk)
    ratio <= rst_n ? ahb_hwdata[7:0] : 8'd230;

  cvo_clock_gate u_margin_gate (
    .clk        (clk_fabric),
    .enable     (write_margin || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (margin_clk)
  );

  always_ff @(posedge margin_clk)
    margin <= rst_n ? ahb_hwdata[19:0] : 20'd1024;

  cvo_clock_gate u_frame_size_gate (
    .clk        (clk_fabric),
    .enable     (write_frame_size || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (frame_size_clk)
  );

  always_ff @(posedge frame_size_clk) begin
    frame_width  <= rst_n ? ahb_hwdata[10:0]  : 11'd960;
    frame_height <= rst_n ? ahb_hwdata[26:16] : 11'd540;
  end

  // COMMIT
  // The held set loads only while the handshake is idle and the acknowledge is low, so it is
  // stable whenever the core can sample it. A fabric reset clears the request, not the set.
  cvo_fabric_handshake u_commit_handshake (
    .clk_fabric  (clk_fabric),
    .rst_n       (rst_n),
    .core_reset_n(core_reset_n),
    .start       (commit_start),
    .request     (commit_request),
    .acknowledge (commit_acknowledge),
    // verilator lint_off PINCONNECTEMPTY
    .accept      (),
    // verilator lint_on PINCONNECTEMPTY
    .busy        (commit_busy)
  );

  cvo_clock_gate u_held_gate (
    .clk        (clk_fabric),
    .enable     (commit_start),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    commit_ratio  <= ratio;
    commit_margin <= margin;
    commit_width  <= frame_width;
    commit_height <= frame_height;
  end

  // SNAPSHOT
  // A snapshot resent after a core reset is copied again, so the registers end with the values
  // that the core holds after its reset.
  cvo_fabric_handshake u_snapshot_handshake (
    .clk_fabric  (clk_fabric),
    .rst_n       (rst_n),
    .core_reset_n(core_reset_n),
    .start       (snapshot_start),
    .request     (snapshot_request),
    .acknowledge (snapshot_acknowledge),
    .accept      (snapshot_copy),
    .busy        (snapshot_busy)
  );

  cvo_clock_gate u_snap_gate (
    .clk        (clk_fabric),
    .enable     (snapshot_copy || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (!rst_n) begin
      snap_results  <= 32'd0;
      snap_occluded <= 32'd0;
      snap_status   <= 9'd0;
      snap_width    <= 11'd0;
      snap_height   <= 11'd0;
    end else begin
      snap_results  <= snapshot_results;
      snap_occluded <= snapshot_occluded;
      snap_status   <= snapshot_status;
      snap_width    <= snapshot_width;
      snap_height   <= snapshot_height;
    end
  end

  // READ DATA
  always_comb begin
    case (address[7:2])
      ADDR_ID:            ahb_hrdata = ID_VALUE;
      ADDR_STATUS:        ahb_hrdata = {30'd0, snapshot_busy, commit_busy};
      ADDR_RATIO:         ahb_hrdata = {24'd0, ratio};
      ADDR_MARGIN:        ahb_hrdata = {12'd0, margin};
      ADDR_FRAME_SIZE:    ahb_hrdata = {5'd0, frame_height, 5'd0, frame_width};
      ADDR_SNAP_RESULTS:  ahb_hrdata = snap_results;
      ADDR_SNAP_OCCLUDED: ahb_hrdata = snap_occluded;
      ADDR_SNAP_STATUS:   ahb_hrdata = {23'd0, snap_status};
      ADDR_SNAP_SIZE:     ahb_hrdata = {5'd0, snap_height, 5'd0, snap_width};
      default:            ahb_hrdata = 32'd0;
    endcase
  end

endmodule
