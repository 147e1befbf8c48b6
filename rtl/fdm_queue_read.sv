// Read side of a channel queue, on the memory controller's clock. It reads
// each committed entry from the macros one row per cycle, holds the row on
// the macro outputs until one of two output banks is free, and offers the
// banks to the controller. mc_ready goes into one flop only, so the banks
// form a skid whose pop lags the transfer by a cycle and the output mux skips
// the entry that was just taken. The read pointer counts delivered entries.
module fdm_queue_read (
  input  logic         mclk,
  input  logic         mclk_rst,
  input  logic         scan_en,

  // Memory controller port
  output logic         mc_valid,
  output logic         mc_first,
  output logic         mc_last,
  output logic [127:0] mc_hdr,
  output logic [255:0] mc_data,
  input  logic         mc_ready,

  // Crossing to and from the write side
  output logic [6:0]   read_gray,
  input  logic [6:0]   write_gray,
  output logic         flush_req,
  output logic         flush_zeroed,
  output logic         flush_ack,
  input  logic         peer_flush_req,
  input  logic         peer_flush_zeroed,
  input  logic         peer_flush_ack,

  // Macro read ports
  output logic         hdr_ren,
  output logic [5:0]   hdr_raddr,
  input  logic [127:0] hdr_rdata,
  output logic         data_ren,
  output logic [6:0]   data_raddr,
  input  logic [255:0] data_rdata
);

  // Synchronizers
  logic [6:0] write_gray_seen;
  logic       peer_req_seen;
  logic       peer_zeroed_seen;
  logic       peer_ack_seen;

  fdm_sync #(.WIDTH(7)) u_write_sync (
    .clk (mclk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  fdm_sync #(.WIDTH(3)) u_flush_sync (
    .clk (mclk),
    .d   ({peer_flush_req, peer_flush_zeroed, peer_flush_ack}),
    .q   ({peer_req_seen, peer_zeroed_seen, peer_ack_seen})
  );

  // Flush handshake
  logic zero;
  logic running;
  logic flushing;
  logic clear;
  logic port_busy;

  fdm_flush_handshake u_flush (
    .clk              (mclk),
    .rst              (mclk_rst),
    .peer_req_seen    (peer_req_seen),
    .peer_zeroed_seen (peer_zeroed_seen),
    .peer_ack_seen    (peer_ack_seen),
    .busy             (port_busy),
    .flush_req        (flush_req),
    .flush_zeroed     (flush_zeroed),
    .flush_ack        (flush_ack),
    .answer_start     (),
    .zero             (zero),
    .running          (running),
    .flushing         (flushing)
  );

  assign clear = mclk_rst || zero;

  // Read-side root gate
  logic read_enable;
  logic read_clk;

  // The gate is open while the read pointer trails the write pointer seen here,
  // that is from the cycle in which an entry reads as committed up to the edge
  // after its last transfer, on which read_gray moves and its bank is freed.
  // Clear opens it for the edges on which a reset or a flush's zero empties the
  // banks and zeroes the fetch pointer, which an idle queue needs as well, since
  // its head and fetch pointer need not be zero. With both terms low nothing is
  // held and nothing can be fetched, so every gated flop keeps its value, except
  // that ready_seen goes stale while shown is low and is reloaded with it on the
  // next open edge.
  assign read_enable = (read_gray != write_gray_seen) || clear;

  fdm_clock_gate u_read_gate (
    .clk         (mclk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Output banks and the registered ready
  logic         ready_seen;
  logic         shown;
  logic         taken;
  logic [1:0]   bank_valid;
  logic         head;
  logic [1:0]   kept;
  logic         front;
  logic         tail;
  logic         bank_free;
  logic         hold;
  logic         offer;
  logic         mid_rwd;
  logic [1:0]   bank_first;
  logic [1:0]   bank_last;
  logic [1:0]   bank_rwd;
  logic         bank0_first;
  logic         bank1_first;
  logic         bank0_last;
  logic         bank1_last;
  logic         bank0_rwd;
  logic         bank1_rwd;
  logic [127:0] bank0_hdr;
  logic [127:0] bank1_hdr;
  logic [255:0] bank0_data;
  logic [255:0] bank1_data;

  always_ff @(posedge read_clk) begin
    ready_seen <= mc_ready;
    shown <= mc_valid;
  end

  // The transfer on the last edge is known one cycle late. Its bank stays
  // valid until the next edge, so the front moves past it at once.
  assign taken = shown && ready_seen;
  assign kept = bank_valid & ~({1'b0, taken && !head} | {taken && head, 1'b0});
  assign front = head ^ taken;
  assign tail = front ^ kept[front];
  assign bank_free = !(kept[0] && kept[1]);
  assign hold = shown && !ready_seen;

  // During a flush only a transfer already offered, or beat 1 of a line whose
  // beat 0 went out, is offered.
  assign offer = kept[front] && (hold || !flushing || !bank_first[front]);
  assign mc_valid = !mclk_rst && offer;
  assign mc_first = kept[front] && bank_first[front];
  assign mc_last = kept[front] && bank_last[front];
  assign mc_hdr = front ? bank1_hdr : bank0_hdr;
  assign mc_data = ({256{!front && bank_rwd[0]}} & bank0_data) | ({256{front && bank_rwd[1]}} & bank1_data);

  assign port_busy = mc_valid || mid_rwd;

  // Macro output stage
  logic       row_valid;
  logic       row_second;
  logic [5:0] row_entry;
  logic       row_rwd;
  logic       row_move;
  logic       need_second;
  logic       read_first;
  logic       read_second;
  logic [6:0] fetch_ptr;
  logic [6:0] fetch_gray;
  logic       committed;

  assign row_rwd = hdr_rdata[3:0] == fdm_pkg::FMT_M2S_RWD;
  assign row_move = row_valid && bank_free;
  assign need_second = row_valid && !row_second && row_rwd;
  assign fetch_gray = fetch_ptr ^ (fetch_ptr >> 1);
  assign committed = fetch_gray != write_gray_seen;
  assign read_second = need_second && row_move;
  assign read_first = !need_second && (!row_valid || row_move) && committed && !flushing;

  assign hdr_ren = read_first;
  assign hdr_raddr = fetch_ptr[5:0];
  assign data_ren = read_first || read_second;
  assign data_raddr = read_second ? {row_entry, 1'b1} : {fetch_ptr[5:0], 1'b0};

  always_ff @(posedge read_clk) begin
    if (clear) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= read_first || read_second || (row_valid && !row_move);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_first || read_second) begin
      row_second <= read_second;
    end
    if (read_first) begin
      row_entry <= fetch_ptr[5:0];
    end
  end

  always_ff @(posedge read_clk) begin
    if (zero) begin
      fetch_ptr <= '0;
    end else begin
      fetch_ptr <= fetch_ptr + {6'd0, read_first};
    end
  end

  // Bank control
  always_ff @(posedge read_clk) begin
    if (clear) begin
      bank_valid <= '0;
      head <= 1'b0;
      mid_rwd <= 1'b0;
    end else begin
      bank_valid <= kept | ({1'b0, row_move && !tail} | {row_move && tail, 1'b0});
      head <= front;
      mid_rwd <= (mc_valid && mc_first && !mc_last) || (mid_rwd && !(taken && bank_last[head]));
    end
  end

  // Bank registers load through their own clock gates
  logic [1:0] hdr_load;
  logic [1:0] data_load;
  logic [1:0] hdr_clk;
  logic [1:0] data_clk;

  assign hdr_load = {row_move && tail, row_move && !tail};
  assign data_load = hdr_load & {2{row_rwd}};

  fdm_clock_gate u_hdr_gate_0 (
    .clk         (read_clk),
    .enable      (hdr_load[0]),
    .test_enable (scan_en),
    .gated_clk   (hdr_clk[0])
  );

  fdm_clock_gate u_hdr_gate_1 (
    .clk         (read_clk),
    .enable      (hdr_load[1]),
    .test_enable (scan_en),
    .gated_clk   (hdr_clk[1])
  );

  fdm_clock_gate u_data_gate_0 (
    .clk         (read_clk),
    .enable      (data_load[0]),
    .test_enable (scan_en),
    .gated_clk   (data_clk[0])
  );

  fdm_clock_gate u_data_gate_1 (
    .clk         (read_clk),
    .enable      (data_load[1]),
    .test_enable (scan_en),
    .gated_clk   (data_clk[1])
  );

  always_ff @(posedge hdr_clk[0]) begin
    bank0_hdr <= hdr_rdata;
    bank0_first <= !row_second;
    bank0_last <= row_second || !row_rwd;
    bank0_rwd <= row_rwd;
  end

  always_ff @(posedge hdr_clk[1]) begin
    bank1_hdr <= hdr_rdata;
    bank1_first <= !row_second;
    bank1_last <= row_second || !row_rwd;
    bank1_rwd <= row_rwd;
  end

  assign bank_first = {bank1_first, bank0_first};
  assign bank_last = {bank1_last, bank0_last};
  assign bank_rwd = {bank1_rwd, bank0_rwd};

  always_ff @(posedge data_clk[0]) begin
    bank0_data <= data_rdata;
  end

  always_ff @(posedge data_clk[1]) begin
    bank1_data <= data_rdata;
  end

  // Read pointer: entries whose last transfer the controller has taken
  logic [6:0] read_ptr;
  logic [6:0] read_ptr_next;

  assign read_ptr_next = read_ptr + {6'd0, taken && bank_last[head]};

  always_ff @(posedge mclk) begin
    if (zero) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // Checks
  property gray_single_step;
    @(posedge mclk) disable iff (flushing)
      $onehot0(read_gray ^ $past(read_gray));
  endproperty

  property offer_held;
    @(posedge mclk) disable iff (mclk_rst)
      mc_valid && !mc_ready |=> mc_valid && $stable(mc_hdr) && $stable(mc_first) && $stable(mc_last);
  endproperty

  // A shut root gate must find nothing held and nothing to fetch
  property idle_when_shut;
    @(posedge mclk)
      !read_enable |-> !row_valid && (bank_valid == 2'b00) && !mid_rwd && !shown && !read_first;
  endproperty

  assert property (gray_single_step);
  assert property (offer_held);
  assert property (idle_when_shut);

endmodule
