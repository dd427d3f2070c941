// Fabric side of a four-phase handshake to the core that resends a request cut short by a core reset.
module cvo_fabric_handshake (
  input  logic clk_fabric,
  input  logic rst_n,
  input  logic core_reset_n,   // rst_core_n through a clk_fabric synchronizer
  input  logic start,
  output logic request,
  input  logic acknowledge,    // clk_core
  output logic accept,         // the core's acknowledge of this request has arrived
  output logic busy
);

  typedef enum logic [2:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_RELEASE,
    HANDSHAKE_CONFIRM,
    HANDSHAKE_RESEND,
    HANDSHAKE_RESUME
  } state_t;

  state_t state;
  state_t state_next;
  logic   acknowledge_sync;

  cvo_sync u_acknowledge_sync (
    .clk     (clk_fabric),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // NEXT STATE
  // A core reset seen before the handshake has closed means that the core may have lost what
  // it took, so the request is raised again. Its acknowledge counts only after it has been
  // seen low and the core has left reset. The confirm cycle covers the case where the
  // acknowledge's synchronizer shows the reset's effect one cycle before the reset's own.
  always_comb begin
    case (state)
      HANDSHAKE_IDLE:
        state_next = start ? HANDSHAKE_REQUEST : HANDSHAKE_IDLE;
      HANDSHAKE_REQUEST:
        if (!core_reset_n)
          state_next = HANDSHAKE_RESEND;
        else
          state_next = acknowledge_sync ? HANDSHAKE_RELEASE : HANDSHAKE_REQUEST;
      HANDSHAKE_RELEASE:
        if (!core_reset_n)
          state_next = HANDSHAKE_RESEND;
        else
          state_next = acknowledge_sync ? HANDSHAKE_RELEASE : HANDSHAKE_CONFIRM;
      HANDSHAKE_CONFIRM:
        state_next = core_reset_n ? HANDSHAKE_IDLE : HANDSHAKE_RESEND;
      HANDSHAKE_RESEND:
        if (acknowledge_sync)
          state_next = HANDSHAKE_RESEND;
        else
          state_next = core_reset_n ? HANDSHAKE_REQUEST : HANDSHAKE_RESUME;
      HANDSHAKE_RESUME:
        state_next = core_reset_n ? HANDSHAKE_REQUEST : HANDSHAKE_RESUME;
      default:
        state_next = HANDSHAKE_IDLE;
    endcase
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_n) begin
      state   <= HANDSHAKE_IDLE;
      request <= 1'b0;
    end else begin
      state   <= state_next;
      request <= state_next == HANDSHAKE_REQUEST || state_next == HANDSHAKE_RESEND
                 || state_next == HANDSHAKE_RESUME;
    end
  end

  // A fabric reset leaves the core's side to close, so busy follows the acknowledge meanwhile.
  assign accept = state == HANDSHAKE_REQUEST && acknowledge_sync && core_reset_n;
  assign busy   = state != HANDSHAKE_IDLE || acknowledge_sync;

endmodule
