// ----------------------------------------------------------------------------
// rtu_lane_ring.sv : lane ring segment and sticky error flags
// ----------------------------------------------------------------------------

module rtu_lane_ring (
  // core domain
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic set_invalid,
  input  logic set_overflow,

  // ring domain
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in,
  input  logic ring_shift,
  input  logic ring_update,
  output logic ring_out,
  output logic ring_disable
);

  // ==========================================================================
  // Sticky flags on the core clock
  // ==========================================================================

  // bit 0 invalid, bit 1 overflow, in ring order
  logic [1:0] sticky;
  logic [1:0] clear_held;
  logic       toggle;
  logic       toggle_synced;
  logic       toggle_seen;
  logic       clear_event;

  // The toggle synchronizer runs through a core reset, and toggle_seen follows
  // it during the reset, so that leaving a core reset is never taken for a
  // clear, whatever the number of ring updates before it. A ring reset sets
  // the toggle and clear_held to 0 together, so the edge that it can make
  // carries no clear bit.
  rtu_sync #(.WIDTH(1)) toggle_sync (
    .clock    (core_clk),
    .reset_n  (1'b1),
    .data_in  (toggle),
    .data_out (toggle_synced)
  );

  assign clear_event = core_rst_n && toggle_synced != toggle_seen;

  always_ff @(posedge core_clk) begin
    toggle_seen <= toggle_synced;
  end

  // clear_held is stable for two core cycles before the toggle edge arrives
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sticky <= 2'b00;
    end else begin
      sticky <= {set_overflow, set_invalid} | (sticky & ~({2{clear_event}} & clear_held));
    end
  end

  // ==========================================================================
  // Ring segment
  // ==========================================================================

  logic [2:0] shift;
  logic       disable_held;
  logic [1:0] flags_synced;

  // The flag synchronizer follows the sticky flags through a ring reset, so
  // a capture right after the reset still reads them.
  rtu_sync #(.WIDTH(2)) flag_sync (
    .clock    (ring_clk),
    .reset_n  (1'b1),
    .data_in  (sticky),
    .data_out (flags_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shift        <= 3'b000;
      disable_held <= 1'b0;
      clear_held   <= 2'b00;
      toggle       <= 1'b0;
    end else begin
      case ({ring_shift, ring_update})
        2'b10: shift <= {shift[1:0], ring_in};
        2'b11: shift <= {flags_synced, disable_held};
        2'b01: begin
          disable_held <= shift[0];
          clear_held   <= shift[2:1];
          toggle       <= !toggle;
        end
        default: ;
      endcase
    end
  end

  assign ring_out     = shift[2];
  assign ring_disable = disable_held;

endmodule
