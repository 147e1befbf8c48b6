`timescale 1ns/1ps

// One block with its own clocks from a planted power-up state, its link
// partner and its checks
module pawpaw_fdm_powerup_start_case #(
  parameter int START = 0
) (
  output int errors,
  output bit done
);

  localparam string START_NAME [6] = '{"io output buffer", "cache_req output buffer",
                                       "cache_rsp output buffer", "cache_data output buffer",
                                       "slot decode", "reassembly"};

  // The link partner never sends serial ffffffff, so a port that offers a
  // planted header fails as a message that was never sent.
  localparam logic [127:0] PLANTED_REQ = 128'h0000_0000_0000_0000_FFFF_FFFF_0000_0001;
  localparam logic [127:0] PLANTED_RSP = 128'h0000_0000_0000_0000_FFFF_FFFF_0000_0002;
  localparam logic [127:0] PLANTED_DATA = 128'h0000_0000_0000_0000_FFFF_FFFF_0000_0003;
  localparam logic [127:0] PLANTED_M2S = 128'h0000_0000_0000_0040_FFFF_FFFF_0000_0004;
  localparam logic [511:0] PLANTED_BEAT = {4{128'hDEAD_BEEF_0000_0000_FFFF_FFFF_0000_0001}};

  // Every ready high, and the AHB bus idle
  localparam bit [1:0] MC_READY_START = 2'b11;
  localparam bit AHB_READS = 1'b0;

  `include "bench_harness.svh"

  // Each pin rises at a falling edge of its own clock, after 24 cycles of it
  // (20 of fclk).
  initial begin
    repeat (24)
      @(posedge lclk);
    @(negedge lclk);
    lclk_rst_n = 1'b1;
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_mclk_release
    initial begin
      repeat (24)
        @(posedge mclk[channel]);
      @(negedge mclk[channel]);
      mclk_rst_n[channel] = 1'b1;
    end
  end

  initial begin
    repeat (20)
      @(posedge fclk);
    @(negedge fclk);
    fclk_rst_n = 1'b1;
  end

  // Reports
  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at %0.3f ns: %s start: %s", $realtime, START_NAME[START], text);
  endfunction

  // Start state
  // Every register starts at 0, so each region's enable terms are all low.
  // The lclk synchronizer starts at 1, as if the pin had been high, so the
  // reset reaches the logic on the third lclk edge and not before.
  `define PLANT_BUFFER(BUFFER, ENTRY) \
    begin \
      force BUFFER.offered = 1'b1; \
      force BUFFER.busy = 1'b0; \
      force BUFFER.held = '0; \
      force BUFFER.taken = 1'b0; \
      force BUFFER.select = '0; \
      force BUFFER.entry[0] = ENTRY; \
    end

  `define FREE_BUFFER(BUFFER) \
    begin \
      release BUFFER.offered; \
      release BUFFER.busy; \
      release BUFFER.held; \
      release BUFFER.taken; \
      release BUFFER.select; \
      release BUFFER.entry[0]; \
    end

  initial begin
    bit planted;

    errors = 0;
    done = 1'b0;
    force dut.u_lclk_reset.u_sync.stage1 = 1'b1;
    force dut.u_lclk_reset.u_sync.stage2 = 1'b1;
    case (START)
      0: `PLANT_BUFFER(dut.u_egress.u_io_out, {1'b0, 1'b1, PLANTED_BEAT})
      1: `PLANT_BUFFER(dut.u_egress.u_req_out, PLANTED_REQ)
      2: `PLANT_BUFFER(dut.u_egress.u_rsp_out, PLANTED_RSP)
      3: `PLANT_BUFFER(dut.u_egress.u_data_out, {1'b0, 1'b1, PLANTED_DATA, PLANTED_BEAT[255:0]})
      4: begin
        // Stage B of the slot decode holds selects and counts of a beat,
        // with its valid low, half a line carried and an RwD line open.
        force dut.u_decode.b_data = PLANTED_BEAT;
        force dut.u_decode.b_req_select = 16'h8421;
        force dut.u_decode.b_req_count = 3'd4;
        force dut.u_decode.b_ch0_select = 16'h8421;
        force dut.u_decode.b_ch0_count = 3'd4;
        force dut.u_decode.b_quarter_select = 16'h8421;
        force dut.u_decode.b_quarter_rwd = 4'hF;
        force dut.u_decode.carry = 3'd2;
        force dut.u_decode.open_rwd = 1'b1;
        force dut.u_decode.req_base = 2'd3;
        force dut.u_decode.ch0_base = 2'd3;
      end
      5: begin
        // Both line buffers taken, one of them complete, and a channel 0
        // header waiting in the output register with its valid low.
        force dut.u_reasm.line_busy = 2'b11;
        force dut.u_reasm.line_complete = 2'b01;
        force dut.u_reasm.open_line = 1'b1;
        force dut.u_reasm.q0_entry_hdr = PLANTED_M2S;
        force dut.u_reasm.u_fifo0.count = 4'd5;
        force dut.u_reasm.u_fifo0.read_pointer = 3'd3;
      end
      default: ;
    endcase

    // The forces end before the first clock edge. Each flop then keeps the
    // planted value until its clock loads it.
    #0.05;
    release dut.u_lclk_reset.u_sync.stage1;
    release dut.u_lclk_reset.u_sync.stage2;
    case (START)
      0: `FREE_BUFFER(dut.u_egress.u_io_out)
      1: `FREE_BUFFER(dut.u_egress.u_req_out)
      2: `FREE_BUFFER(dut.u_egress.u_rsp_out)
      3: `FREE_BUFFER(dut.u_egress.u_data_out)
      4: begin
        release dut.u_decode.b_data;
        release dut.u_decode.b_req_select;
        release dut.u_decode.b_req_count;
        release dut.u_decode.b_ch0_select;
        release dut.u_decode.b_ch0_count;
        release dut.u_decode.b_quarter_select;
        release dut.u_decode.b_quarter_rwd;
        release dut.u_decode.carry;
        release dut.u_decode.open_rwd;
        release dut.u_decode.req_base;
        release dut.u_decode.ch0_base;
      end
      5: begin
        release dut.u_reasm.line_busy;
        release dut.u_reasm.line_complete;
        release dut.u_reasm.open_line;
        release dut.u_reasm.q0_entry_hdr;
        release dut.u_reasm.u_fifo0.count;
        release dut.u_reasm.u_fifo0.read_pointer;
      end
      default: ;
    endcase

    #0.01;
    if (dut.u_lclk_reset.rst !== 1'b0)
      fail("the lclk synchronizer was not planted");
    case (START)
      0: planted = dut.u_egress.u_io_out.offered === 1'b1 && dut.u_egress.u_io_out.entry[0][511:0] === PLANTED_BEAT;
      1: planted = dut.u_egress.u_req_out.offered === 1'b1 && dut.u_egress.u_req_out.entry[0] === PLANTED_REQ;
      2: planted = dut.u_egress.u_rsp_out.offered === 1'b1 && dut.u_egress.u_rsp_out.entry[0] === PLANTED_RSP;
      3: planted = dut.u_egress.u_data_out.offered === 1'b1 && dut.u_egress.u_data_out.entry[0][383:256] === PLANTED_DATA;
      4: planted = dut.u_decode.carry === 3'd2 && dut.u_decode.b_req_select === 16'h8421 && dut.u_decode.b_valid === 1'b0;
      5: planted = dut.u_reasm.line_busy === 2'b11 && dut.u_reasm.u_fifo0.count === 4'd5 && dut.u_reasm.busy === 1'b0;
      default: planted = 1'b1;
    endcase
    if (!planted)
      fail("the start state was not planted");
  end

  // Link partner and scoreboard
  // After the release the partner sends one CXL.io flit and one cache-mem
  // flit with a message of every class, and each stream must deliver exactly
  // those, in order.
  logic [513:0] expected [6][$];
  int sent_credits [6];
  int returned [6];
  int unsigned serial = 1;

  function automatic logic [127:0] header(int format, int channel);
    logic [127:0] value;
    value = {32'h0000_1000 + serial, 32'h0000_0000, serial, 28'h0, 4'(format)};
    value[70] = channel[0];
    serial++;
    return value;
  endfunction

  function automatic logic [127:0] data_slot(int index);
    return {32'hDA7A_0000 + serial, 32'(index), 64'h0123_4567_89AB_CDEF};
  endfunction

  function automatic void send_traffic();
    // CXL.io
    for (int slot = 0; slot < 16; slot++)
      slots[slot] = {32'h10_0000 + slot, 96'h0};
    slots[0][1:0] = 2'd1;
    push_flit();
    for (int beat = 0; beat < 4; beat++)
      expected[IO].push_back({beat == 0, beat == 3, slots[4 * beat + 3], slots[4 * beat + 2],
                              slots[4 * beat + 1], slots[4 * beat]});

    // Cache-mem: Req, Rsp, a Data line, a Req to each channel, an RwD to channel 0
    for (int slot = 0; slot < 16; slot++)
      slots[slot] = '0;
    slots[0][1:0] = 2'd2;
    slots[1] = header(1, 0);
    slots[2] = header(2, 0);
    slots[3] = header(3, 0);
    for (int slot = 4; slot <= 7; slot++)
      slots[slot] = data_slot(slot);
    slots[8] = header(4, 0);
    slots[9] = header(4, 1);
    slots[10] = header(5, 0);
    for (int slot = 11; slot <= 14; slot++)
      slots[slot] = data_slot(slot);
    push_flit();
    expected[CACHE_REQ].push_back(514'(slots[1]));
    expected[CACHE_RSP].push_back(514'(slots[2]));
    expected[CACHE_DATA].push_back(514'({1'b1, 1'b0, slots[3], slots[5], slots[4]}));
    expected[CACHE_DATA].push_back(514'({1'b0, 1'b1, slots[3], slots[7], slots[6]}));
    expected[MC0].push_back(514'({1'b1, 1'b1, slots[8], 256'h0}));
    expected[MC1].push_back(514'({1'b1, 1'b1, slots[9], 256'h0}));
    expected[MC0].push_back(514'({1'b1, 1'b0, slots[10], slots[12], slots[11]}));
    expected[MC0].push_back(514'({1'b0, 1'b1, slots[10], slots[14], slots[13]}));
    sent_credits[1] = 1;
    sent_credits[2] = 1;
    sent_credits[3] = 1;
    sent_credits[4] = 2;
    sent_credits[5] = 1;
  endfunction

  function automatic void transfer(int stream, logic [513:0] payload);
    if (expected[stream].size() == 0)
      fail($sformatf("%s: transfer with nothing sent (%h)", STREAM_NAME[stream], payload));
    else if (payload !== expected[stream][0])
      fail($sformatf("%s: transfer %h, expected %h", STREAM_NAME[stream], payload, expected[stream][0]));
    if (expected[stream].size() != 0)
      void'(expected[stream].pop_front());
  endfunction

  // lclk domain
  // The reset reaches the logic on the third edge (E3) and keeps it in reset
  // up to the second edge after the pin rises (R2).
  int lclk_release = -1;

  function automatic void lclk_drive();
    drop_taken_beat();
    if (lclk_release >= 0 && lclk_edges == lclk_release + 40)
      send_traffic();
    offer_beat(1'b1);
  endfunction

  function automatic bit planted_reset();
    case (START)
      0: return dut.u_egress.u_io_out.offered === 1'b0;
      1: return dut.u_egress.u_req_out.offered === 1'b0;
      2: return dut.u_egress.u_rsp_out.offered === 1'b0;
      3: return dut.u_egress.u_data_out.offered === 1'b0;
      4: return dut.u_decode.carry === 3'd0;
      5: return dut.u_reasm.line_busy === 2'b00 && dut.u_reasm.u_fifo0.count === 4'd0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void lclk_sample();
    bit in_reset;
    if (lclk_release < 0 && lclk_rst_n === 1'b1)
      lclk_release = lclk_edges;
    in_reset = lclk_release < 0 || lclk_edges <= lclk_release + 2;

    // The planted flops themselves take the reset on E3, whether or not any
    // of them shows at a port.
    if (lclk_edges == 3 && !planted_reset())
      fail("planted state kept after lclk edge 3, where the reset reaches the logic (Pawpaw-FDM interface, Clocks and resets)");

    if (lclk_edges >= 3 && in_reset) begin
      for (int stream = 0; stream < 4; stream++)
        if (north_valid[stream] !== 1'b0)
          fail($sformatf("%s_valid high after lclk edge %0d, with the reset pin low from time 0 and the domain in reset from edge 3 (Pawpaw-FDM interface, Clocks and resets)",
                         STREAM_NAME[stream], lclk_edges));
      if (link_rx_ready !== 1'b0)
        fail($sformatf("link_rx_ready high after lclk edge %0d, with the domain in reset from edge 3 (Pawpaw-FDM interface, Clocks and resets)",
                       lclk_edges));
      if (credit_fields !== '0)
        fail($sformatf("credit fields %h after lclk edge %0d, with the domain in reset from edge 3 (Pawpaw-FDM interface, lclk reset)",
                       credit_fields, lclk_edges));
    end

    if (!in_reset) begin
      if (link_rx_valid && link_rx_ready === 1'b1)
        link_taken = 1'b1;
      if (io_valid !== 1'b0)
        transfer(IO, {io_first, io_last, io_data});
      if (cache_req_valid !== 1'b0)
        transfer(CACHE_REQ, 514'(cache_req_hdr));
      if (cache_rsp_valid !== 1'b0)
        transfer(CACHE_RSP, 514'(cache_rsp_hdr));
      if (cache_data_valid !== 1'b0)
        transfer(CACHE_DATA, 514'({cache_data_first, cache_data_last, cache_data_hdr, cache_data}));
      count_credits(returned, sent_credits,
                    "class %0d: %0d credits returned for %0d messages sent (Pawpaw-FDM interface, Credits)");
    end
  endfunction

  // mclk domains, in reset from their own third edge
  int mclk_release [2] = '{-1, -1};

  function automatic void mclk_sample(int channel);
    bit in_reset;
    if (mclk_release[channel] < 0 && mclk_rst_n[channel] === 1'b1)
      mclk_release[channel] = mclk_edges[channel];
    in_reset = mclk_release[channel] < 0 || mclk_edges[channel] <= mclk_release[channel] + 2;
    if (mclk_edges[channel] >= 3 && in_reset && mc_valid[channel] !== 1'b0)
      fail($sformatf("mc%0d_valid high after mclk%0d edge %0d, with the domain in reset from edge 3 (Pawpaw-FDM interface, Clocks and resets)",
                     channel, channel, mclk_edges[channel]));
    if (!in_reset && mc_valid[channel] !== 1'b0)
      transfer(MC0 + channel, 514'({mc_first[channel], mc_last[channel], mc_hdr[channel], mc_data[channel]}));
  endfunction

  // End of the run: everything sent has arrived, nothing else, and every
  // credit is back.
  initial begin
    wait (lclk_release >= 0);
    wait (lclk_edges == lclk_release + 300);
    for (int stream = 0; stream < 6; stream++)
      if (expected[stream].size() != 0)
        fail($sformatf("%s: %0d transfers never offered", STREAM_NAME[stream], expected[stream].size()));
    for (int kind = 1; kind <= 5; kind++)
      if (returned[kind] != sent_credits[kind])
        fail($sformatf("class %0d: %0d credits returned for %0d messages sent (Pawpaw-FDM interface, Credits)",
                       kind, returned[kind], sent_credits[kind]));
    done = 1'b1;
  end

endmodule

// Power-up with every reset pin low from time 0, the clocks running and every
// ready high, from planted start states of the lclk regions
module pawpaw_fdm_powerup_start_tb;

  localparam int STARTS = 6;

  int errors [STARTS];
  bit done [STARTS];

  for (genvar start = 0; start < STARTS; start++) begin : g_start
    pawpaw_fdm_powerup_start_case #(.START(start)) u_case (
      .errors (errors[start]),
      .done   (done[start])
    );
  end

  initial begin
    int total;
    int failing;
    for (int start = 0; start < STARTS; start++)
      wait (done[start]);
    total = 0;
    failing = 0;
    for (int start = 0; start < STARTS; start++) begin
      total += errors[start];
      failing += int'(errors[start] != 0);
    end
    $display("BENCH powerup_start: %0d planted starts, %0d of them failing", STARTS, failing);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  end

  initial begin
    #2000.0;
    $display("BENCH FAIL at %0.3f ns: watchdog: run still going after 2 us", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
