// Write side of a channel queue. An entry taken from the stream waits one
// cycle in staging registers beside the macros, is written as a header row
// and one or two data rows, and commits by advancing the Gray write pointer
// on the edge that writes its last row. The ungated lclk part counts entries
// outstanding per class, returns the credits of entries that the read side
// has delivered, and runs this side of the flush handshake.
module fdm_queue_write (
  input  logic         lclk,
  input  logic         wclk,
  input  logic         lclk_rst,

  // Entry stream
  input  logic         entry_valid,
  input  logic [127:0] entry_hdr,
  input  logic         entry_rwd,
  input  logic [511:0] entry_line,
  output logic         entry_ready,

  // Status and credit return
  output logic         wake,
  output logic         flushing,
  output logic         empty,
  output logic [1:0]   freed_req,
  output logic [1:0]   freed_rwd,
  output logic         drop_valid,
  output logic [6:0]   drop_req,
  output logic [6:0]   drop_rwd,

  // Crossing to and from the read side
  output logic [6:0]   write_gray,
  input  logic [6:0]   read_gray,
  output logic         flush_req,
  output logic         flush_zeroed,
  output logic         flush_ack,
  input  logic         peer_flush_req,
  input  logic         peer_flush_zeroed,
  input  logic         peer_flush_ack,

  // Macro write ports
  output logic         hdr_wen,
  output logic [5:0]   hdr_waddr,
  output logic [127:0] hdr_wdata,
  output logic         data_wen,
  output logic [6:0]   data_waddr,
  output logic [255:0] data_wdata
);

  // Synchronizers
  logic [6:0] read_gray_seen;
  logic       peer_req_seen;
  logic       peer_zeroed_seen;
  logic       peer_ack_seen;

  fdm_sync #(.WIDTH(7)) u_read_sync (
    .clk (lclk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  fdm_sync #(.WIDTH(3)) u_flush_sync (
    .clk (lclk),
    .d   ({peer_flush_req, peer_flush_zeroed, peer_flush_ack}),
    .q   ({peer_req_seen, peer_zeroed_seen, peer_ack_seen})
  );

  // Flush handshake
  logic answer_start;
  logic answer_wait;
  logic zero;
  logic running;
  logic credit_enable;

  fdm_flush_handshake u_flush (
    .clk              (lclk),
    .rst              (lclk_rst),
    .peer_req_seen    (peer_req_seen),
    .peer_zeroed_seen (peer_zeroed_seen),
    .peer_ack_seen    (peer_ack_seen),
    .busy             (answer_wait),
    .flush_req        (flush_req),
    .flush_zeroed     (flush_zeroed),
    .flush_ack        (flush_ack),
    .answer_start     (answer_start),
    .zero             (zero),
    .running          (running),
    .flushing         (flushing)
  );

  // The read pointer seen with a request that is not yet zeroed is final, so
  // it is counted up to the answer. After a stop of lclk it can arrive with
  // the request more than two entries ahead, so an answer while running waits
  // while more than two remain and frees the last of them in its own cycle.
  // An answer during this side's own flush never waits, because the lclk
  // reset has cleared every count and nothing is counted until it ends.
  assign credit_enable = running && !(peer_req_seen && peer_zeroed_seen);

  // Staging
  logic         take;
  logic         stage_valid;
  logic         stage_rwd;
  logic         stage_second;
  logic [127:0] stage_hdr;
  logic [255:0] stage_low;
  logic [255:0] stage_high;
  logic         commit;
  logic [6:0]   write_ptr;
  logic [6:0]   write_ptr_next;
  logic         entry_class [fdm_pkg::QUEUE_ENTRIES];

  assign take = entry_valid && entry_ready;
  assign commit = (stage_valid && !stage_rwd) || stage_second;
  assign write_ptr_next = write_ptr + {6'd0, commit};

  always_ff @(posedge wclk) begin
    if (lclk_rst || zero) begin
      stage_valid <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_valid <= take;
      stage_second <= stage_valid && stage_rwd;
    end
  end

  // Beat 1 of a line moves down to the low half for its own write
  always_ff @(posedge wclk) begin
    stage_rwd <= entry_rwd;
    stage_hdr <= entry_hdr;
    stage_high <= entry_line[511:256];
    if (stage_valid && stage_rwd) begin
      stage_low <= stage_high;
    end else begin
      stage_low <= entry_line[255:0];
    end
  end

  // Pointer and class bits
  always_ff @(posedge wclk) begin
    if (zero) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  always_ff @(posedge wclk) begin
    if (stage_valid) begin
      entry_class[write_ptr[5:0]] <= stage_rwd;
    end
  end

  // Macro writes
  assign hdr_wen = stage_valid;
  assign hdr_waddr = write_ptr[5:0];
  assign hdr_wdata = stage_hdr;
  assign data_wen = (stage_valid && stage_rwd) || stage_second;
  assign data_waddr = {write_ptr[5:0], stage_second};
  assign data_wdata = stage_low;

  // Entries freed by the read side
  logic [6:0] read_seen_ptr;
  logic [6:0] freed_ptr;
  logic [6:0] freed_gap;
  logic       free_one;
  logic       free_two;
  logic       class_first;
  logic       class_second;
  logic [1:0] free_req_now;
  logic [1:0] free_rwd_now;
  logic [1:0] free_total_now;

  for (genvar i = 0; i < 7; i++) begin : g_read_bin
    assign read_seen_ptr[i] = ^read_gray_seen[6:i];
  end

  assign freed_gap = read_seen_ptr - freed_ptr;
  assign answer_wait = running && freed_gap > 7'd2;
  assign free_one = credit_enable && (freed_gap != 7'd0);
  assign free_two = credit_enable && (freed_gap[6:1] != 6'd0);
  assign class_first = entry_class[freed_ptr[5:0]];
  assign class_second = entry_class[freed_ptr[5:0] + 6'd1];
  assign free_req_now = {1'b0, free_one && !class_first} + {1'b0, free_two && !class_second};
  assign free_rwd_now = {1'b0, free_one && class_first} + {1'b0, free_two && class_second};
  assign free_total_now = {free_two, free_one && !free_two};

  always_ff @(posedge lclk) begin
    if (zero) begin
      freed_ptr <= '0;
    end else begin
      freed_ptr <= freed_ptr + {5'd0, free_total_now};
    end
  end

  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      freed_req <= '0;
      freed_rwd <= '0;
    end else begin
      freed_req <= free_req_now;
      freed_rwd <= free_rwd_now;
    end
  end

  // Entries outstanding
  logic [6:0] out_req;
  logic [6:0] out_rwd;
  logic [6:0] out_total;
  logic [6:0] out_req_next;
  logic [6:0] out_rwd_next;
  logic [6:0] out_total_next;
  logic       out_clear;

  assign out_req_next = out_req + {6'd0, take && !entry_rwd} - {5'd0, free_req_now};
  assign out_rwd_next = out_rwd + {6'd0, take && entry_rwd} - {5'd0, free_rwd_now};
  assign out_total_next = out_total + {6'd0, take} - {5'd0, free_total_now};

  // An answer to the read side drops every entry still outstanding after the
  // credits of its own cycle. The counts are stable while drop_valid is high
  // and clear on the next edge.
  assign out_clear = lclk_rst || drop_valid;

  always_ff @(posedge lclk) begin
    if (out_clear) begin
      out_req <= '0;
      out_rwd <= '0;
      out_total <= '0;
      empty <= 1'b1;
    end else begin
      out_req <= out_req_next;
      out_rwd <= out_rwd_next;
      out_total <= out_total_next;
      empty <= out_total_next == 7'd0;
    end
  end

  always_ff @(posedge lclk) begin
    drop_valid <= answer_start;
  end

  assign drop_req = out_req;
  assign drop_rwd = out_rwd;

  // Ready for the next cycle
  always_ff @(posedge lclk) begin
    entry_ready <= !flushing && !(take && entry_rwd) && (out_total_next != 7'd64);
  end

  assign wake = flushing || stage_valid || stage_second;

  // Checks
  property gray_single_step;
    @(posedge wclk) disable iff (flushing)
      $onehot0(write_gray ^ $past(write_gray));
  endproperty

  property entry_class_matches_header;
    @(posedge wclk) disable iff (lclk_rst)
      take |-> (entry_rwd == (entry_hdr[3:0] == fdm_pkg::FMT_M2S_RWD));
  endproperty

  // Every entry is either freed or dropped, once: an answer while running
  // comes only when its own cycle frees every entry read, and no cycle frees
  // more than are outstanding.
  property answer_after_frees;
    @(posedge lclk) disable iff (lclk_rst !== 1'b0)
      answer_start && running |-> credit_enable && freed_gap <= 7'd2;
  endproperty

  property frees_within_outstanding;
    @(posedge lclk) disable iff (lclk_rst !== 1'b0)
      {5'd0, free_total_now} <= out_total && out_total == out_req + out_rwd;
  endproperty

  assert property (gray_single_step);
  assert property (entry_class_matches_header);
  assert property (answer_after_frees);
  assert property (frees_within_outstanding);

endmodule
