// ----------------------------------------------------------------------------
// rtu_pass_queue.sv : descriptors of passes awaiting their results
// ----------------------------------------------------------------------------

module rtu_pass_queue #(
  parameter int LANES   = 16,
  parameter int THREADS = 32,
  parameter int DEPTH   = 4
) (
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          scan_en,

  input  logic                          push,
  input  logic [LANES-1:0][THREADS-1:0] push_select,
  input  logic [THREADS-1:0]            push_served,
  input  logic [7:0]                    push_tag,
  input  logic [7:0]                    push_dst,
  input  logic                          push_tri,

  input  logic                          pop,
  output logic [LANES-1:0][4:0]         head_thread,
  output logic [LANES-1:0]              head_active,
  output logic [THREADS-1:0]            head_served,
  output logic [7:0]                    head_tag,
  output logic [7:0]                    head_dst,
  output logic                          head_tri
);

  typedef struct packed {
    logic [LANES-1:0][4:0]    thread;
    logic [LANES-1:0]         active;
    logic [THREADS-1:0]       served;
    logic [7:0]               tag;
    logic [7:0]               dst;
    logic                     triangle;
  } pass_t;

  // ==========================================================================
  // Lane map in compact form
  // ==========================================================================

  pass_t incoming;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      incoming.active[lane] = |push_select[lane];
      incoming.thread[lane] = '0;
      for (int t = 0; t < THREADS; t++) begin
        incoming.thread[lane] = incoming.thread[lane] | ({5{push_select[lane][t]}} & 5'(t));
      end
    end
    incoming.served = push_served;
    incoming.tag    = push_tag;
    incoming.dst    = push_dst;
    incoming.triangle    = push_tri;
  end

  // ==========================================================================
  // Entries with one-hot pointers
  // ==========================================================================

  logic [DEPTH-1:0] write_at;
  logic [DEPTH-1:0] read_at;
  pass_t            entry [DEPTH];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_at <= DEPTH'(1);
      read_at  <= DEPTH'(1);
    end else begin
      if (push) begin
        write_at <= {write_at[DEPTH-2:0], write_at[DEPTH-1]};
      end
      if (pop) begin
        read_at <= {read_at[DEPTH-2:0], read_at[DEPTH-1]};
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    rtu_clock_gate entry_gate (
      .clock       (clock),
      .enable      (push && write_at[i]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    pass_t stored;

    always_ff @(posedge entry_clock) begin
      stored <= incoming;
    end

    assign entry[i] = stored;
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  // The head entry leaves in compact form. The expansion columns decode and
  // register the routes of their own threads one cycle later, long before
  // the pass's results arrive. Tag, register and type are registered here.
  localparam int ENTRY_WIDTH = 6 * LANES + THREADS + 17;

  pass_t selected;

  always_comb begin
    selected = '0;
    for (int i = 0; i < DEPTH; i++) begin
      selected = selected | ({ENTRY_WIDTH{read_at[i]}} & entry[i]);
    end
  end

  assign head_thread = selected.thread;
  assign head_active = selected.active;
  assign head_served = selected.served;

  always_ff @(posedge clock) begin
    head_tag <= selected.tag;
    head_dst <= selected.dst;
    head_tri <= selected.triangle;
  end

endmodule
