// ----------------------------------------------------------------------------
// rtu_issue_queue.sv : issue port registers and two held queries
// ----------------------------------------------------------------------------

module rtu_issue_queue (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       live,

  // issue port
  input  logic       iss_valid,
  input  logic       iss_op,
  input  logic [7:0] iss_tag,
  input  logic [7:0] iss_dst,
  output logic       iss_ready,
  output logic       arriving,

  // sequencer
  input  logic       finish,
  output logic       head_valid,
  output logic       head_tri,
  output logic [7:0] head_tag,
  output logic [7:0] head_dst,
  output logic       upcoming_valid,
  output logic       upcoming_tri,
  output logic       following_valid,
  output logic       following_tri
);

  typedef struct packed {
    logic       triangle;
    logic [7:0] tag;
    logic [7:0] dst;
  } query_t;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic   valid_pin;
  logic   ready_pin;
  query_t arrival;
  logic   arrived;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_pin <= 1'b0;
      ready_pin <= 1'b0;
    end else begin
      valid_pin <= iss_valid;
      ready_pin <= iss_ready;
    end
  end

  always_ff @(posedge clock) begin
    arrival <= '{triangle: iss_op, tag: iss_tag, dst: iss_dst};
  end

  assign arrived  = valid_pin && ready_pin;
  assign arriving = iss_valid && iss_ready;

  // ==========================================================================
  // Held queries, oldest first
  // ==========================================================================

  logic [1:0] held_valid;
  query_t     held [2];
  logic [2:0] list_valid;
  query_t     list [3];
  logic [1:0] kept_valid;
  query_t     kept [2];
  logic [1:0] kept_count;

  // held and arriving queries in issue order
  always_comb begin
    list_valid[0] = held_valid[0] || arrived;
    list[0]       = held_valid[0] ? held[0] : arrival;
    list_valid[1] = held_valid[0] && (held_valid[1] || arrived);
    list[1]       = held_valid[1] ? held[1] : arrival;
    list_valid[2] = held_valid[1] && arrived;
    list[2]       = arrival;
  end

  // drop the head when its stream finishes
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      kept_valid[i] = finish ? list_valid[i+1] : list_valid[i];
      kept[i]       = finish ? list[i+1] : list[i];
    end
    kept_count = 2'(kept_valid[0]) + 2'(kept_valid[1]);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      held_valid <= 2'b00;
    end else begin
      held_valid <= kept_valid;
    end
  end

  always_ff @(posedge clock) begin
    held <= kept;
  end

  // A registered copy of list_valid[0], formed from the next state and the
  // issue handshake, keeps the queue logic off the beat decode.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= kept_valid[0] || arriving;
    end
  end

  assign head_tri        = list[0].triangle;
  assign head_tag        = list[0].tag;
  assign head_dst        = list[0].dst;
  assign upcoming_valid  = kept_valid[0];
  assign upcoming_tri    = kept[0].triangle;
  assign following_valid = kept_valid[1];
  assign following_tri   = kept[1].triangle;

  // ==========================================================================
  // Ready
  // ==========================================================================

  // An issue accepted in this cycle is seen only at the pin register, so
  // ready counts it as held whenever ready is high now.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      iss_ready <= 1'b0;
    end else begin
      iss_ready <= live && (kept_count + 2'(iss_ready)) < 2'd2;
    end
  end

endmodule
