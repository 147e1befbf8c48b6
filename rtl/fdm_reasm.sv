// Reassembly of the memory path. Each channel has a header FIFO that takes a
// whole beat's M2S headers in one cycle, and RwD lines are rebuilt in a small
// pool of line buffers, one of which is taken when a line starts. A channel's
// output register loads the FIFO head, with its line once that line is
// complete, and offers it to the channel queue. LINE_BUFFERS is 2 or 3,
// because a beat that closes one RwD line and opens the next holds two
// buffers at once.
module fdm_reasm
  import fdm_pkg::*;
#(
  parameter int LINE_BUFFERS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stall,

  // Slot decode
  input  logic                  a_starts_rwd,
  input  logic                  b_valid,
  input  logic                  b_write,
  input  logic                  b_starts_rwd,
  input  logic [3:0]            ch0_write,
  input  logic [3:0][127:0]     ch0_lane,
  input  logic [2:0]            ch0_count,
  input  logic [3:0]            ch1_write,
  input  logic [3:0][127:0]     ch1_lane,
  input  logic [2:0]            ch1_count,
  input  logic [3:0]            quarter_write,
  input  logic [3:0]            quarter_new,
  input  logic [3:0]            quarter_rwd,
  input  logic [3:0][127:0]     quarter_lane,

  // Channel queues
  output logic                  q0_entry_valid,
  output logic [127:0]          q0_entry_hdr,
  output logic                  q0_entry_rwd,
  output logic [511:0]          q0_entry_line,
  input  logic                  q0_entry_ready,
  output logic                  q1_entry_valid,
  output logic [127:0]          q1_entry_hdr,
  output logic                  q1_entry_rwd,
  output logic [511:0]          q1_entry_line,
  input  logic                  q1_entry_ready,

  output logic                  stall_request,
  output logic                  memory_busy,
  output logic                  busy
);

  localparam int FIFO_DEPTH = 8;
  localparam int TAG_BITS = LINE_BUFFERS > 2 ? 2 : 1;
  localparam int FREE_BITS = 2;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH) + 1;

  // Line buffers
  logic [511:0]                 line [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0]      line_busy;
  logic [LINE_BUFFERS-1:0]      line_complete;
  logic [TAG_BITS-1:0]          open_line;
  logic [TAG_BITS-1:0]          free_line;
  logic [LINE_BUFFERS-1:0]      line_release;
  logic                         allocate;

  always_comb begin
    free_line = '0;
    for (int index = LINE_BUFFERS - 1; index >= 0; index--) begin
      if (!line_busy[index]) begin
        free_line = TAG_BITS'(index);
      end
    end
  end

  assign allocate = b_write && b_starts_rwd;

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (quarter_write[quarter] && quarter_rwd[quarter]) begin
        if (quarter_new[quarter]) begin
          line[free_line][128*quarter +: 128] <= quarter_lane[quarter];
        end else begin
          line[open_line][128*quarter +: 128] <= quarter_lane[quarter];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_busy <= '0;
      line_complete <= '0;
      open_line <= '0;
    end else begin
      for (int index = 0; index < LINE_BUFFERS; index++) begin
        if (line_release[index]) begin
          line_busy[index] <= 1'b0;
        end
      end
      if (allocate) begin
        line_busy[free_line] <= 1'b1;
        line_complete[free_line] <= 1'b0;
        open_line <= free_line;
      end
      // Lines fill in order, so quarter 3 closes the open line.
      if (quarter_write[3] && quarter_rwd[3]) begin
        line_complete[open_line] <= 1'b1;
      end
    end
  end

  // Header FIFOs. An entry is the header, its RwD flag and the tag of the
  // line buffer taken by the beat, which only an RwD uses.
  localparam int LEAD_BITS = TAG_BITS + 1;

  logic [3:0][LEAD_BITS+127:0]  ch0_entry;
  logic [3:0][LEAD_BITS+127:0]  ch1_entry;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      ch0_entry[bank] = {ch0_lane[bank], ch0_lane[bank][3:0] == FMT_M2S_RWD, free_line};
      ch1_entry[bank] = {ch1_lane[bank], ch1_lane[bank][3:0] == FMT_M2S_RWD, free_line};
    end
  end

  logic                         fifo0_read;
  logic                         fifo0_valid;
  logic [127:0]                 fifo0_head;
  logic [LEAD_BITS-1:0]         fifo0_lead;
  logic [COUNT_BITS-1:0]        fifo0_count;
  logic                         fifo0_busy;
  logic                         fifo1_read;
  logic                         fifo1_valid;
  logic [127:0]                 fifo1_head;
  logic [LEAD_BITS-1:0]         fifo1_lead;
  logic [COUNT_BITS-1:0]        fifo1_count;
  logic                         fifo1_busy;

  fdm_hdr_fifo #(
    .DEPTH     (FIFO_DEPTH),
    .WIDTH     (LEAD_BITS + 128),
    .LEAD_BITS (LEAD_BITS)
  ) u_fifo0 (
    .clk         (clk),
    .rst         (rst),
    .write       (ch0_write),
    .write_data  (ch0_entry),
    .write_count (ch0_count),
    .read        (fifo0_read),
    .head_valid  (fifo0_valid),
    .head        (fifo0_head),
    .head_lead   (fifo0_lead),
    .count       (fifo0_count),
    .busy        (fifo0_busy)
  );

  fdm_hdr_fifo #(
    .DEPTH     (FIFO_DEPTH),
    .WIDTH     (LEAD_BITS + 128),
    .LEAD_BITS (LEAD_BITS)
  ) u_fifo1 (
    .clk         (clk),
    .rst         (rst),
    .write       (ch1_write),
    .write_data  (ch1_entry),
    .write_count (ch1_count),
    .read        (fifo1_read),
    .head_valid  (fifo1_valid),
    .head        (fifo1_head),
    .head_lead   (fifo1_lead),
    .count       (fifo1_count),
    .busy        (fifo1_busy)
  );

  // Channel output registers, placed beside their queues. A line that closes
  // in the beat being written loads straight from the quarter lanes when its
  // header is already at the FIFO head, which frees its buffer one edge early.
  logic                         closing;
  logic                         head0_rwd;
  logic [TAG_BITS-1:0]          head0_tag;
  logic                         head0_closing;
  logic                         head0_ready;
  logic [511:0]                 head0_line;
  logic                         head1_rwd;
  logic [TAG_BITS-1:0]          head1_tag;
  logic                         head1_closing;
  logic                         head1_ready;
  logic [511:0]                 head1_line;

  assign closing = quarter_write[3] && quarter_rwd[3];

  assign head0_rwd = fifo0_lead[TAG_BITS];
  assign head0_tag = fifo0_lead[TAG_BITS-1:0];
  assign head0_closing = closing && head0_tag == open_line && !line_complete[head0_tag];
  assign head0_ready = fifo0_valid && (!head0_rwd || line_complete[head0_tag] || head0_closing);
  assign fifo0_read = head0_ready && (!q0_entry_valid || q0_entry_ready);

  assign head1_rwd = fifo1_lead[TAG_BITS];
  assign head1_tag = fifo1_lead[TAG_BITS-1:0];
  assign head1_closing = closing && head1_tag == open_line && !line_complete[head1_tag];
  assign head1_ready = fifo1_valid && (!head1_rwd || line_complete[head1_tag] || head1_closing);
  assign fifo1_read = head1_ready && (!q1_entry_valid || q1_entry_ready);

  always_comb begin
    head0_line = line[head0_tag];
    head1_line = line[head1_tag];
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (quarter_write[quarter] && quarter_rwd[quarter] && !quarter_new[quarter]) begin
        if (head0_closing) begin
          head0_line[128*quarter +: 128] = quarter_lane[quarter];
        end
        if (head1_closing) begin
          head1_line[128*quarter +: 128] = quarter_lane[quarter];
        end
      end
    end
  end

  always_comb begin
    line_release = '0;
    if (fifo0_read && head0_rwd) begin
      line_release[head0_tag] = 1'b1;
    end
    if (fifo1_read && head1_rwd) begin
      line_release[head1_tag] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q0_entry_valid <= 1'b0;
      q1_entry_valid <= 1'b0;
    end else begin
      if (fifo0_read) begin
        q0_entry_valid <= 1'b1;
      end else if (q0_entry_ready) begin
        q0_entry_valid <= 1'b0;
      end
      if (fifo1_read) begin
        q1_entry_valid <= 1'b1;
      end else if (q1_entry_ready) begin
        q1_entry_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo0_read) begin
      q0_entry_hdr <= fifo0_head;
      q0_entry_rwd <= head0_rwd;
    end
    if (fifo0_read && head0_rwd) begin
      q0_entry_line <= head0_line;
    end
    if (fifo1_read) begin
      q1_entry_hdr <= fifo1_head;
      q1_entry_rwd <= head1_rwd;
    end
    if (fifo1_read && head1_rwd) begin
      q1_entry_line <= head1_line;
    end
  end

  // Stall terms. A FIFO asks for the stall while a beat of four more headers
  // might not fit after the beat now being written. A line start asks for it
  // when the beat that stage B will hold next opens a line and no buffer will
  // be free after the coming edge. This cycle's reads and releases come last
  // in each term, because they sit behind the output registers' wide enables.
  logic [COUNT_BITS-1:0]        fifo0_fill;
  logic [COUNT_BITS-1:0]        fifo1_fill;
  logic                         fifo0_full;
  logic                         fifo1_full;
  logic [FREE_BITS:0]           lines_taken;
  logic                         lines_all_taken;
  logic                         next_starts_rwd;
  logic                         lines_full;

  assign fifo0_fill = fifo0_count + COUNT_BITS'(ch0_count);
  assign fifo1_fill = fifo1_count + COUNT_BITS'(ch1_count);
  assign fifo0_full = fifo0_fill > COUNT_BITS'(FIFO_DEPTH - 3) || (fifo0_fill == COUNT_BITS'(FIFO_DEPTH - 3) && !fifo0_read);
  assign fifo1_full = fifo1_fill > COUNT_BITS'(FIFO_DEPTH - 3) || (fifo1_fill == COUNT_BITS'(FIFO_DEPTH - 3) && !fifo1_read);

  always_comb begin
    lines_taken = (FREE_BITS + 1)'(allocate);
    for (int index = 0; index < LINE_BUFFERS; index++) begin
      lines_taken = lines_taken + (FREE_BITS + 1)'(line_busy[index]);
    end
  end

  assign lines_all_taken = lines_taken == (FREE_BITS + 1)'(LINE_BUFFERS);
  assign next_starts_rwd = stall ? (b_valid && b_starts_rwd) : a_starts_rwd;
  assign lines_full = next_starts_rwd && lines_all_taken && !(fifo0_read && head0_rwd) && !(fifo1_read && head1_rwd);
  assign stall_request = fifo0_full || fifo1_full || lines_full;

  // Status
  assign memory_busy = fifo0_valid || fifo1_valid || q0_entry_valid || q1_entry_valid;

  assign busy = fifo0_busy || fifo1_busy || q0_entry_valid || q1_entry_valid;

  // Checks
  line_available: assert property (@(posedge clk) disable iff (rst !== 1'b0) allocate |-> !line_busy[free_line]);
  last_quarter_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) quarter_write[3] |-> !quarter_new[3]);
  line_open: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (quarter_write[0] && quarter_rwd[0] && !quarter_new[0]) |-> line_busy[open_line] && !line_complete[open_line]);

endmodule
