// ----------------------------------------------------------------------------
// result_path.sv : result path for the equivalence proof
// ----------------------------------------------------------------------------

module rtu_result_path #(
  parameter int LANES   = 16,
  parameter int THREADS = 32,
  parameter int DEPTH   = 3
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
  input  logic                          result_capture,
  input  logic                          result_select,
  input  logic [LANES-1:0][31:0]        lane_result,
  output logic                          res_valid,
  output logic [THREADS-1:0]            res_mask,
  output logic [32*THREADS-1:0]         res_data,
  output logic [7:0]                    res_tag,
  output logic [7:0]                    res_reg
);

  logic                          pop;
  logic [LANES-1:0][4:0]         head_thread;
  logic [LANES-1:0]              head_active;
  logic [THREADS-1:0]            head_served;
  logic [7:0]                    head_tag;
  logic [7:0]                    head_dst;
  logic                          head_tri;

  rtu_pass_queue #(
    .LANES   (LANES),
    .THREADS (THREADS),
    .DEPTH   (DEPTH)
  ) pass_queue (
    .clock       (clock),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_select (push_select),
    .push_served (push_served),
    .push_tag    (push_tag),
    .push_dst    (push_dst),
    .push_tri    (push_tri),
    .pop         (pop),
    .head_thread (head_thread),
    .head_active (head_active),
    .head_served (head_served),
    .head_tag    (head_tag),
    .head_dst    (head_dst),
    .head_tri    (head_tri)
  );

  rtu_expansion #(
    .LANES   (LANES),
    .THREADS (THREADS)
  ) expansion (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .result_capture (result_capture),
    .result_select  (result_select),
    .lane_result    (lane_result),
    .head_thread    (head_thread),
    .head_active    (head_active),
    .head_served    (head_served),
    .head_tag       (head_tag),
    .head_dst       (head_dst),
    .head_tri       (head_tri),
    .pop            (pop),
    .res_valid      (res_valid),
    .res_mask       (res_mask),
    .res_data       (res_data),
    .res_tag        (res_tag),
    .res_reg        (res_reg)
  );

endmodule
