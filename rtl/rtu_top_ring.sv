// ----------------------------------------------------------------------------
// rtu_top_ring.sv : top ring segment and sticky protocol errors
// ----------------------------------------------------------------------------

module rtu_top_ring (
  // core domain
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic set_orphan_beat,
  input  logic set_mask_change,
  input  logic set_length_error,
  input  logic set_no_lane,
  output logic update,

  // ring domain
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in,
  input  logic ring_shift,
  input  logic ring_update,
  output logic ring_out
);

  // ==========================================================================
  // Sticky flags on the core clock
  // ==========================================================================

  // bit 0 orphan_beat, 1 mask_change, 2 length_error, 3 no_lane
  logic [3:0] sticky;
  logic [3:0] clear_held;
  logic       toggle;
  logic       toggle_synced;
  logic       toggle_seen;

  // The toggle synchronizer runs through a core reset, and toggle_seen follows
  // it during the reset, so that leaving reset is never taken for an update.
  rtu_sync #(
    .WIDTH (1)
  ) toggle_sync (
    .clock    (core_clk),
    .reset_n  (1'b1),
    .data_in  (toggle),
    .data_out (toggle_synced)
  );

  // A ring reset sets the toggle to 0, which makes a change when the toggle
  // was 1. update_held is written with the toggle at the same ring edge, 1 by
  // an update command and 0 by a ring reset, and the core reads it on the
  // toggle change as it reads clear_held, so a change that a ring reset made
  // is followed by toggle_seen without an update. A ring reset alone then
  // leaves the applied vector and the flags as they are, for either value of
  // the toggle, and an update just before or just after a ring reset is acted
  // on.
  logic       update_held;

  assign update = core_rst_n && update_held && toggle_synced != toggle_seen;

  always_ff @(posedge core_clk) begin
    toggle_seen <= toggle_synced;
  end

  // clear_held and update_held have been stable for two core cycles when the
  // toggle arrives
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sticky <= 4'b0000;
    end else begin
      sticky <= {set_no_lane, set_length_error, set_mask_change, set_orphan_beat}
              | (sticky & ~({4{update}} & clear_held));
    end
  end

  // ==========================================================================
  // Ring segment
  // ==========================================================================

  logic [3:0] shift;
  logic [3:0] flags_synced;

  // The flag synchronizer follows the sticky flags through a ring reset, so
  // a capture right after the reset still reads them.
  rtu_sync #(
    .WIDTH (4)
  ) flag_sync (
    .clock    (ring_clk),
    .reset_n  (1'b1),
    .data_in  (sticky),
    .data_out (flags_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shift       <= 4'b0000;
      clear_held  <= 4'b0000;
      update_held <= 1'b0;
      toggle      <= 1'b0;
    end else begin
      case ({ring_shift, ring_update})
        2'b10: shift <= {shift[2:0], ring_in};
        2'b11: shift <= flags_synced;
        2'b01: begin
          clear_held  <= shift;
          update_held <= 1'b1;
          toggle      <= !toggle;
        end
        default: ;
      endcase
    end
  end

  assign ring_out = shift[3];

endmodule
