// North egress. CXL.io beats pass from the header stage into a three-entry
// output buffer, whose fill is a stall term. Each H2D class has a queue that
// holds its whole credit grant, so a class whose ready stays low never stalls
// the pipeline. H2D Data lines are rebuilt in place in their queue and leave
// as two half-lines.
module fdm_egress
  import fdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stall,

  // Header stage, CXL.io beats
  input  logic                  io_beat_valid,
  input  logic [1:0]            io_beat_index,
  input  logic [511:0]          io_beat_data,

  // Slot decode
  input  logic [3:0]            req_write,
  input  logic [3:0][127:0]     req_lane,
  input  logic [2:0]            req_count,
  input  logic [3:0]            rsp_write,
  input  logic [3:0][127:0]     rsp_lane,
  input  logic [2:0]            rsp_count,
  input  logic                  data_hdr_write,
  input  logic [127:0]          data_hdr_lane,
  input  logic [3:0]            quarter_write,
  input  logic [3:0]            quarter_new,
  input  logic [3:0]            quarter_rwd,
  input  logic [3:0][127:0]     quarter_lane,

  // North ports
  output logic                  io_valid,
  output logic                  io_first,
  output logic                  io_last,
  output logic [511:0]          io_data,
  input  logic                  io_ready,
  output logic                  cache_req_valid,
  output logic [127:0]          cache_req_hdr,
  input  logic                  cache_req_ready,
  output logic                  cache_rsp_valid,
  output logic [127:0]          cache_rsp_hdr,
  input  logic                  cache_rsp_ready,
  output logic                  cache_data_valid,
  output logic                  cache_data_first,
  output logic                  cache_data_last,
  output logic [127:0]          cache_data_hdr,
  output logic [255:0]          cache_data,
  input  logic                  cache_data_ready,

  // Credit events
  output logic                  credit_h2d_req,
  output logic                  credit_h2d_rsp,
  output logic                  credit_h2d_data,

  output logic                  stall_request,
  output logic                  busy
);

  localparam int CLASS_DEPTH = 8;
  localparam int LINES = CRD_H2D_DATA;
  localparam int LINE_POINTER_BITS = $clog2(LINES);

  // CXL.io
  logic                         io_push;
  logic [1:0]                   io_level;
  logic                         io_busy;

  assign io_push = io_beat_valid && !stall;

  fdm_out_buffer #(
    .DEPTH (3),
    .WIDTH (514)
  ) u_io_out (
    .clk        (clk),
    .rst        (rst),
    .push       (io_push),
    .push_data  ({io_beat_index == 2'd3, io_beat_index == 2'd0, io_beat_data}),
    .level      (io_level),
    .busy       (io_busy),
    .taken      (),
    .out_valid  (io_valid),
    .out_data   ({io_last, io_first, io_data}),
    .out_ready  (io_ready)
  );

  // The beat after the next one must fit even if the port takes nothing.
  assign stall_request = 3'(io_level) + 3'(io_push) >= 3'd3;

  // H2D Req
  logic                         req_fifo_valid;
  logic [127:0]                 req_fifo_head;
  logic                         req_fifo_busy;
  logic                         req_move;
  logic [1:0]                   req_level;
  logic                         req_out_busy;

  fdm_hdr_fifo #(
    .DEPTH (CLASS_DEPTH),
    .WIDTH (128)
  ) u_req_fifo (
    .clk         (clk),
    .rst         (rst),
    .write       (req_write),
    .write_data  (req_lane),
    .write_count (req_count),
    .read        (req_move),
    .head_valid  (req_fifo_valid),
    .head        (req_fifo_head),
    .head_lead   (),
    .count       (),
    .busy        (req_fifo_busy)
  );

  assign req_move = req_fifo_valid && req_level < 2'd2;

  fdm_out_buffer #(
    .DEPTH (2),
    .WIDTH (128)
  ) u_req_out (
    .clk        (clk),
    .rst        (rst),
    .push       (req_move),
    .push_data  (req_fifo_head),
    .level      (req_level),
    .busy       (req_out_busy),
    .taken      (credit_h2d_req),
    .out_valid  (cache_req_valid),
    .out_data   (cache_req_hdr),
    .out_ready  (cache_req_ready)
  );

  // H2D Rsp
  logic                         rsp_fifo_valid;
  logic [127:0]                 rsp_fifo_head;
  logic                         rsp_fifo_busy;
  logic                         rsp_move;
  logic [1:0]                   rsp_level;
  logic                         rsp_out_busy;

  fdm_hdr_fifo #(
    .DEPTH (CLASS_DEPTH),
    .WIDTH (128)
  ) u_rsp_fifo (
    .clk         (clk),
    .rst         (rst),
    .write       (rsp_write),
    .write_data  (rsp_lane),
    .write_count (rsp_count),
    .read        (rsp_move),
    .head_valid  (rsp_fifo_valid),
    .head        (rsp_fifo_head),
    .head_lead   (),
    .count       (),
    .busy        (rsp_fifo_busy)
  );

  assign rsp_move = rsp_fifo_valid && rsp_level < 2'd2;

  fdm_out_buffer #(
    .DEPTH (2),
    .WIDTH (128)
  ) u_rsp_out (
    .clk        (clk),
    .rst        (rst),
    .push       (rsp_move),
    .push_data  (rsp_fifo_head),
    .level      (rsp_level),
    .busy       (rsp_out_busy),
    .taken      (credit_h2d_rsp),
    .out_valid  (cache_rsp_valid),
    .out_data   (cache_rsp_hdr),
    .out_ready  (cache_rsp_ready)
  );

  // H2D Data lines, one entry per credit. The read side walks the twelve
  // half-lines with a one-hot pointer, so the half-line mux has registered
  // selects.
  logic [127:0]                 line_hdr [LINES];
  logic [511:0]                 line_data [LINES];
  logic [LINE_POINTER_BITS-1:0] line_write;
  logic [LINE_POINTER_BITS-1:0] line_open;
  logic [2*LINES-1:0]           half_slot;
  logic [LINE_POINTER_BITS:0]   lines_used;
  logic [LINE_POINTER_BITS:0]   lines_complete;
  logic                         line_closed;
  logic                         data_move;
  logic                         data_move_last;
  logic                         data_upper;
  logic [127:0]                 move_hdr;
  logic [255:0]                 move_half;
  logic [1:0]                   data_level;
  logic                         data_out_busy;
  logic                         data_taken;
  logic                         data_taken_upper;

  function automatic logic [LINE_POINTER_BITS-1:0] next_line(input logic [LINE_POINTER_BITS-1:0] pointer);
    next_line = pointer == LINE_POINTER_BITS'(LINES - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (data_hdr_write) begin
      line_hdr[line_write] <= data_hdr_lane;
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (quarter_write[quarter] && !quarter_rwd[quarter]) begin
        if (quarter_new[quarter]) begin
          line_data[line_write][128*quarter +: 128] <= quarter_lane[quarter];
        end else begin
          line_data[line_open][128*quarter +: 128] <= quarter_lane[quarter];
        end
      end
    end
  end

  always_comb begin
    move_hdr = '0;
    move_half = '0;
    data_upper = 1'b0;
    for (int line = 0; line < LINES; line++) begin
      move_hdr = move_hdr | (line_hdr[line] & {128{half_slot[2*line] || half_slot[2*line+1]}});
      move_half = move_half | (line_data[line][255:0] & {256{half_slot[2*line]}});
      move_half = move_half | (line_data[line][511:256] & {256{half_slot[2*line+1]}});
      data_upper = data_upper || half_slot[2*line+1];
    end
  end

  // Quarter 3 always belongs to the open line.
  assign line_closed = quarter_write[3] && !quarter_rwd[3];
  assign data_move = lines_complete != '0 && data_level < 2'd2;
  assign data_move_last = data_move && data_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_write <= '0;
      line_open <= '0;
      half_slot <= (2*LINES)'(1);
      lines_used <= '0;
      lines_complete <= '0;
      data_taken_upper <= 1'b0;
    end else begin
      if (data_hdr_write) begin
        line_write <= next_line(line_write);
        line_open <= line_write;
      end
      if (data_move) begin
        half_slot <= {half_slot[2*LINES-2:0], half_slot[2*LINES-1]};
      end
      if (data_taken) begin
        data_taken_upper <= !data_taken_upper;
      end
      lines_used <= lines_used + (LINE_POINTER_BITS + 1)'(data_hdr_write) - (LINE_POINTER_BITS + 1)'(data_move_last);
      lines_complete <= lines_complete + (LINE_POINTER_BITS + 1)'(line_closed) - (LINE_POINTER_BITS + 1)'(data_move_last);
    end
  end

  fdm_out_buffer #(
    .DEPTH (2),
    .WIDTH (386)
  ) u_data_out (
    .clk        (clk),
    .rst        (rst),
    .push       (data_move),
    .push_data  ({data_upper, !data_upper, move_hdr, move_half}),
    .level      (data_level),
    .busy       (data_out_busy),
    .taken      (data_taken),
    .out_valid  (cache_data_valid),
    .out_data   ({cache_data_last, cache_data_first, cache_data_hdr, cache_data}),
    .out_ready  (cache_data_ready)
  );

  // Halves leave in pairs, lower first, so every second transfer is the last.
  assign credit_h2d_data = data_taken && data_taken_upper;

  // Region activity
  assign busy = io_busy || req_fifo_busy || req_out_busy || rsp_fifo_busy || rsp_out_busy
             || data_out_busy || lines_complete != '0;

  // Checks
  line_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) data_hdr_write |-> lines_used < (LINE_POINTER_BITS + 1)'(LINES));
  last_quarter_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) quarter_write[3] |-> !quarter_new[3]);

endmodule
