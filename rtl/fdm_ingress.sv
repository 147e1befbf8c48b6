// Ingress, on the ungated branch of lclk. The input register takes a beat
// whenever the stall is low, and the header stage behind it holds cache-mem
// and CXL.io beats with their flit type, while the enable flops take the
// wake for the regions those beats go to. The stall is one registered term,
// copied once for each region that it freezes, and the credit unit pays back
// freed entries to the link partner.
module fdm_ingress
  import fdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Flit input
  input  logic                  link_rx_valid,
  input  logic                  link_rx_first,
  input  logic [511:0]          link_rx_data,
  output logic                  link_rx_ready,

  // Stall
  input  logic                  stall_request,
  output logic                  stall_decode,
  output logic                  stall_reasm,
  output logic                  stall_egress,

  // Header stage
  output logic                  cm_valid,
  output logic                  io_valid,
  output logic [1:0]            beat_index,
  output logic [511:0]          beat_data,

  // Enable flops
  output logic                  wake_decode,
  output logic                  wake_egress,
  output logic                  wake_reset,

  // Credit events
  input  logic                  freed_h2d_req,
  input  logic                  freed_h2d_rsp,
  input  logic                  freed_h2d_data,
  input  logic [1:0]            q0_freed_req,
  input  logic [1:0]            q0_freed_rwd,
  input  logic                  q0_drop_valid,
  input  logic [6:0]            q0_drop_req,
  input  logic [6:0]            q0_drop_rwd,
  input  logic [1:0]            q1_freed_req,
  input  logic [1:0]            q1_freed_rwd,
  input  logic                  q1_drop_valid,
  input  logic [6:0]            q1_drop_req,
  input  logic [6:0]            q1_drop_rwd,

  // Credit return
  output logic [2:0]            link_crd_h2d_req,
  output logic [2:0]            link_crd_h2d_rsp,
  output logic [2:0]            link_crd_h2d_data,
  output logic [2:0]            link_crd_m2s_req,
  output logic [2:0]            link_crd_m2s_rwd,

  // Counter events
  output logic                  event_flit,
  output logic                  event_idle,
  output logic                  event_io,
  output logic                  event_cm,
  output logic                  event_bad,
  output logic                  event_stall
);

  // Stall copies, all on the ungated branch and all reset to 1
  logic                         stall_link;
  logic                         stall_ingress;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_link <= 1'b1;
      stall_ingress <= 1'b1;
      stall_decode <= 1'b1;
      stall_reasm <= 1'b1;
      stall_egress <= 1'b1;
    end else begin
      stall_link <= stall_request;
      stall_ingress <= stall_request;
      stall_decode <= stall_request;
      stall_reasm <= stall_request;
      stall_egress <= stall_request;
    end
  end

  // Ready falls with the synchronized reset, one edge before the stall flop
  // takes it, so that no beat is taken on the edge at which the reset acts.
  assign link_rx_ready = !stall_link && !rst;
  assign event_stall = stall_link && !rst;

  // Input register
  logic                         input_valid;
  logic                         input_first;
  logic [511:0]                 input_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else if (!stall_ingress) begin
      input_valid <= link_rx_valid;
    end
  end

  // The data register loads on every open edge, valid or not, so the valid
  // pin drives one flop and not the 513 enables of the data bits. A beat
  // that is not valid is never read, because input_valid qualifies it.
  always_ff @(posedge clk) begin
    if (!stall_ingress) begin
      input_first <= link_rx_first;
      input_data <= link_rx_data;
    end
  end

  // Flit type and beat number
  logic [1:0]                   flit_type;
  logic [1:0]                   input_type;
  logic [1:0]                   next_beat;
  logic [1:0]                   input_beat;
  logic                         input_move;
  logic                         input_cm;
  logic                         input_io;

  assign input_type = input_first ? input_data[1:0] : flit_type;
  assign input_beat = input_first ? 2'd0 : next_beat;
  assign input_move = input_valid && !stall_ingress;
  assign input_cm = input_valid && input_type == FLIT_CACHE_MEM;
  assign input_io = input_valid && input_type == FLIT_IO;

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_type <= FLIT_IDLE;
      next_beat <= 2'd0;
    end else if (input_move) begin
      flit_type <= input_type;
      next_beat <= input_beat + 2'd1;
    end
  end

  // Header stage
  always_ff @(posedge clk) begin
    if (rst) begin
      cm_valid <= 1'b0;
      io_valid <= 1'b0;
    end else if (!stall_ingress) begin
      cm_valid <= input_cm;
      io_valid <= input_io;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_ingress && (input_cm || input_io)) begin
      beat_index <= input_beat;
      beat_data <= input_data;
    end
  end

  // Enable flops: a region wakes one edge ahead of its first beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      wake_decode <= 1'b1;
      wake_egress <= 1'b1;
      wake_reset <= 1'b1;
    end else begin
      wake_decode <= input_cm;
      wake_egress <= input_io;
      wake_reset <= 1'b0;
    end
  end

  // Flit counters count a flit when its beat 0 leaves the input register.
  logic                         flit_start;

  assign flit_start = input_move && input_first;
  assign event_flit = flit_start;
  assign event_idle = flit_start && input_type == FLIT_IDLE;
  assign event_io = flit_start && input_type == FLIT_IO;
  assign event_cm = flit_start && input_type == FLIT_CACHE_MEM;
  assign event_bad = flit_start && input_type == 2'd3;

  // Credit unit
  logic [7:0]                   freed_m2s_req;
  logic [7:0]                   freed_m2s_rwd;

  assign freed_m2s_req = 8'(q0_freed_req) + 8'(q1_freed_req)
                       + (q0_drop_valid ? 8'(q0_drop_req) : 8'd0)
                       + (q1_drop_valid ? 8'(q1_drop_req) : 8'd0);
  assign freed_m2s_rwd = 8'(q0_freed_rwd) + 8'(q1_freed_rwd)
                       + (q0_drop_valid ? 8'(q0_drop_rwd) : 8'd0)
                       + (q1_drop_valid ? 8'(q1_drop_rwd) : 8'd0);

  fdm_credit #(
    .GRANT      (CRD_H2D_REQ),
    .FREED_BITS (1)
  ) u_credit_h2d_req (
    .clk     (clk),
    .rst     (rst),
    .freed   (freed_h2d_req),
    .credits (link_crd_h2d_req)
  );

  fdm_credit #(
    .GRANT      (CRD_H2D_RSP),
    .FREED_BITS (1)
  ) u_credit_h2d_rsp (
    .clk     (clk),
    .rst     (rst),
    .freed   (freed_h2d_rsp),
    .credits (link_crd_h2d_rsp)
  );

  fdm_credit #(
    .GRANT      (CRD_H2D_DATA),
    .FREED_BITS (1)
  ) u_credit_h2d_data (
    .clk     (clk),
    .rst     (rst),
    .freed   (freed_h2d_data),
    .credits (link_crd_h2d_data)
  );

  fdm_credit #(
    .GRANT      (CRD_M2S_REQ),
    .FREED_BITS (8)
  ) u_credit_m2s_req (
    .clk     (clk),
    .rst     (rst),
    .freed   (freed_m2s_req),
    .credits (link_crd_m2s_req)
  );

  fdm_credit #(
    .GRANT      (CRD_M2S_RWD),
    .FREED_BITS (8)
  ) u_credit_m2s_rwd (
    .clk     (clk),
    .rst     (rst),
    .freed   (freed_m2s_rwd),
    .credits (link_crd_m2s_rwd)
  );

  // Checks: a stalled edge moves no beat
  held_input: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    stall_ingress |=> $stable(input_valid) && (!input_valid || $stable(input_data)));
  held_header: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    stall_ingress |=> $stable(cm_valid) && $stable(io_valid));

endmodule
