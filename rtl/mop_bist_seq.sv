// BIST start sequence. A request drops every lw_ready bit, waits 16 edges for the
// lane-write, drain and ring pipelines to empty, and then either starts all five
// engines, when no slot holds a workgroup and the ring is empty, or refuses. Results
// read as zero from a request until the engines have cleared their own.
module mop_bist_seq
  import mop_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,

  // Idle check
  input  logic [3:0]       holds,
  input  logic             ring_empty,

  // Engines
  output logic             pause,
  output logic             start,
  input  logic [3:0]       part_busy,
  input  logic [3:0]       part_done,
  input  logic [3:0][3:0]  part_fail,
  input  logic [3:0][31:0] part_sig,
  input  logic             ring_busy,
  input  logic             ring_done,
  input  logic [7:0]       ring_fail,
  input  logic [31:0]      ring_sig,

  // Status
  output logic             busy,
  output logic             done,
  output logic             refused,
  output logic             pass,
  output logic [23:0]      fail,
  output logic [4:0][31:0] sig
);

  localparam logic [4:0] DRAIN_EDGES = 5'd16;

  // A partition's busy and done come back through its output register and ours,
  // so they describe the new run only a few edges after the start.
  localparam logic [3:0] SETTLE_EDGES = 4'd8;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN
  } state_t;

  state_t     state;
  logic [4:0] drain_count;
  logic [3:0] settle_count;
  logic       results_valid;
  logic       packer_idle;
  logic       all_done;
  logic [23:0] live_fail;

  logic [3:0]       part_busy_q;
  logic [3:0]       part_done_q;
  logic [3:0][3:0]  part_fail_q;
  logic [3:0][31:0] part_sig_q;

  // Partition outputs, registered at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_busy_q <= '0;
      part_done_q <= '0;
    end else begin
      part_busy_q <= part_busy;
      part_done_q <= part_done;
    end
  end

  always_ff @(posedge clk) begin
    part_fail_q <= part_fail;
    part_sig_q <= part_sig;
  end

  assign packer_idle = (holds == 4'd0) & ring_empty;
  assign all_done = (&part_done_q) & ring_done & ~(|part_busy_q) & ~ring_busy;
  assign live_fail = {ring_fail, part_fail_q};

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      drain_count <= '0;
      settle_count <= '0;
      pause <= 1'b0;
      start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      pass <= 1'b0;
      results_valid <= 1'b0;
    end else begin
      start <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            state <= DRAIN;
            drain_count <= '0;
            pause <= 1'b1;
            done <= 1'b0;
            refused <= 1'b0;
            pass <= 1'b0;
            results_valid <= 1'b0;
          end
        end

        DRAIN: begin
          if (request) begin
            refused <= 1'b1;
          end
          if (drain_count != DRAIN_EDGES) begin
            drain_count <= drain_count + 5'd1;
          end else if (packer_idle) begin
            state <= RUN;
            start <= 1'b1;
            busy <= 1'b1;
            settle_count <= '0;
          end else begin
            state <= IDLE;
            refused <= 1'b1;
            pause <= 1'b0;
          end
        end

        RUN: begin
          if (request) begin
            refused <= 1'b1;
          end
          if (settle_count != SETTLE_EDGES) begin
            settle_count <= settle_count + 4'd1;
            results_valid <= (settle_count == SETTLE_EDGES - 4'd1);
          end else if (all_done) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            pass <= (live_fail == 24'd0);
            pause <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Results
  assign fail = results_valid ? live_fail : 24'd0;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      sig[e] = results_valid ? part_sig_q[e] : 32'd0;
    end
    sig[4] = results_valid ? ring_sig : 32'd0;
  end

endmodule
