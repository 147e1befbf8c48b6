`timescale 1ns/1ps

// mclk resets while lclk is stopped, after the controller has taken every
// entry of its queue
module pawpaw_fdm_flush_count_tb;

  localparam int REQUESTS = 10;

  localparam logic [11:0] REG_QUEUE_STATUS = 12'h014;
  localparam logic [11:0] REG_M2S_REQ = 12'h03C;
  localparam logic [11:0] REG_FLUSH_DROPPED = 12'h04C;

  // The controllers start not ready, and registers are read over AHB
  localparam bit [1:0] MC_READY_START = 2'b00;
  localparam bit AHB_READS = 1'b1;

  `include "bench_harness.svh"

  // Reports
  int errors = 0;
  string round_name = "power-up";

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // Link partner
  // It sends one cache-mem flit at a time and counts the M2S Req credits
  // that come back.
  int unsigned serial = 1;
  int credits = GRANT[M2S_REQ];
  int returned = 0;

  function automatic logic [127:0] request(int channel);
    logic [127:0] value;
    value = {32'h0000_2000 + serial, 32'h0000_0000, serial, 32'h0000_0004};
    value[70] = channel[0];
    serial++;
    return value;
  endfunction

  // Scoreboard of each channel: headers in order, each taken once
  logic [127:0] expected [2][$];
  int taken [2] = '{0, 0};

  function automatic void send_requests(int channel, int count);
    for (int slot = 0; slot < 16; slot++)
      slots[slot] = '0;
    slots[0][1:0] = 2'd2;
    for (int slot = 1; slot <= count; slot++) begin
      slots[slot] = request(channel);
      expected[channel].push_back(slots[slot]);
    end
    credits -= count;
    push_flit();
  endfunction

  // lclk domain
  function automatic void lclk_drive();
    drop_taken_beat();
    offer_beat(lclk_rst_n);
  endfunction

  function automatic void lclk_sample();
    if (link_rx_valid && link_rx_ready === 1'b1)
      link_taken = 1'b1;
    if (lclk_rst_n) begin
      credits += int'(link_crd_m2s_req);
      returned += int'(link_crd_m2s_req);
      if (credits > GRANT[M2S_REQ])
        fail($sformatf("%s: link partner holds %0d M2S Req credits, grant %0d (Pawpaw-FDM interface, Credits)",
                       round_name, credits, GRANT[M2S_REQ]));
    end
  endfunction

  // mclk domains
  // A transfer is checked against the channel's headers at the sample.
  function automatic void mclk_sample(int channel);
    if (mc_valid[channel] !== 1'b1 || !mc_ready[channel])
      return;
    if (expected[channel].size() == 0) begin
      fail($sformatf("%s: mc%0d transfer %h with nothing pending (Pawpaw-FDM interface, mclk reset)",
                     round_name, channel, mc_hdr[channel]));
      return;
    end
    if (mc_hdr[channel] !== expected[channel][0] || mc_first[channel] !== 1'b1
        || mc_last[channel] !== 1'b1 || mc_data[channel] !== '0)
      fail($sformatf("%s: mc%0d transfer %h first %b last %b, expected %h (Pawpaw-FDM interface, Order)",
                     round_name, channel, mc_hdr[channel], mc_first[channel], mc_last[channel],
                     expected[channel][0]));
    void'(expected[channel].pop_front());
    taken[channel]++;
  endfunction

  // Register reads
  task automatic reg_read(logic [11:0] address, output logic [31:0] value, output bit error);
    @(fclk_driven);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    @(fclk_driven);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    for (int waits = 0; ; waits++) begin
      @(fclk_sampled);
      if (fclk_ready_seen === 1'b1)
        break;
      if (waits > 200) begin
        fail($sformatf("%s: AHB read at %h never completes", round_name, address));
        break;
      end
    end
    value = fclk_rdata_seen;
    error = fclk_resp_seen !== 1'b0;
  endtask

  task automatic reg_value(logic [11:0] address, string name, output logic [31:0] value);
    bit error;
    reg_read(address, value, error);
    if (error)
      fail($sformatf("%s: %s read answered ERROR", round_name, name));
  endtask

  // Flush of queue N seen from software: bit 3 + N of QUEUE_STATUS read
  // until it is 0
  task automatic wait_flush_end(int channel);
    logic [31:0] status;
    for (int reads = 0; ; reads++) begin
      reg_value(REG_QUEUE_STATUS, "QUEUE_STATUS", status);
      if (status[3 + channel] === 1'b0)
        break;
      if (reads > 50) begin
        fail($sformatf("%s: QUEUE_STATUS bit %0d still set after %0d reads", round_name, 3 + channel,
                       reads));
        break;
      end
    end
  endtask

  // One round
  // Ten Reqs wait in queue N with mcN_ready low. lclk stops, the controller
  // takes all ten, and mclkN_rst_n falls. It is released after hold mclk
  // cycles, before lclk starts again, or, with hold 0, lclk starts again
  // restart mclk cycles into the reset and the release comes 40 lclk cycles
  // later. Every entry was read, so the flush drops nothing.
  int rounds = 0;
  int status_reads_in_reset = 0;
  realtime hold_shortest = 1000.0;
  realtime hold_longest = 0.0;

  task automatic flush_round(int channel, int hold, int restart);
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [31:0] status;
    bit error;
    realtime fall_time;
    realtime release_time;

    if (hold > 0)
      round_name = $sformatf("mc%0d, mclk%0d_rst_n held %0d cycles and released before lclk restarts",
                             channel, channel, hold);
    else
      round_name = $sformatf("mc%0d, lclk restarted %0d mclk%0d cycles into the reset and mclk%0d_rst_n released 40 lclk cycles later",
                             channel, restart, channel, channel);
    reg_value(REG_FLUSH_DROPPED, "FLUSH_DROPPED", dropped_before);
    returned = 0;
    taken[channel] = 0;

    // Ten Reqs in the queue, not offered to a ready controller
    wait_mclk(channel, 1);
    mc_ready_next[channel] = 1'b0;
    wait_mclk(channel, 2);
    wait_lclk(1);
    send_requests(channel, REQUESTS);
    wait_lclk(60);
    if (mc_valid[channel] !== 1'b1)
      fail($sformatf("%s: the first Req is not offered on mc%0d", round_name, channel));

    // lclk stops, the controller takes every entry, then the reset
    lclk_run = 1'b0;
    wait_mclk(channel, 4);
    mc_ready_next[channel] = 1'b1;
    for (int guard = 0; taken[channel] < REQUESTS; guard++) begin
      wait_mclk(channel, 1);
      if (guard > 200) begin
        fail($sformatf("%s: mc%0d took %0d of %0d Reqs", round_name, channel, taken[channel], REQUESTS));
        break;
      end
    end
    wait_mclk(channel, 4);
    mclk_rst_n[channel] = 1'b0;
    fall_time = $realtime;

    if (hold > 0) begin
      wait_mclk(channel, hold);
      mclk_rst_n[channel] = 1'b1;
      release_time = $realtime;
      wait_mclk(channel, 8);
      lclk_run = 1'b1;
      wait_lclk(8);
    end else begin
      wait_mclk(channel, restart);
      lclk_run = 1'b1;

      // The interface fixes bit 3 + N at 1 for a read that starts 4 lclk and
      // 10 mclk cycles into the reset and ends before the release.
      fork
        begin
          wait_lclk(5);
          reg_read(REG_QUEUE_STATUS, status, error);
          if (mclk_rst_n[channel] !== 1'b0)
            fail($sformatf("%s: bench: the QUEUE_STATUS read ended after the release", round_name));
          else if (error || status[3 + channel] !== 1'b1)
            fail($sformatf("%s: QUEUE_STATUS %h (error %b) in the mclk%0d reset, expected bit %0d set (Pawpaw-FDM interface, Flush in progress)",
                           round_name, status, error, channel, 3 + channel));
          status_reads_in_reset++;
        end
        begin
          wait_lclk(40);
          wait_mclk(channel, 1);
          mclk_rst_n[channel] = 1'b1;
          release_time = $realtime;
        end
      join
    end
    if (release_time - fall_time < 16.0 * MCLK_PERIOD || release_time - fall_time > 40.0 * MCLK_PERIOD)
      fail($sformatf("%s: bench: reset held %0.3f ns, outside 16 to 40 mclk cycles", round_name,
                     release_time - fall_time));
    hold_shortest = hold_shortest < release_time - fall_time ? hold_shortest : release_time - fall_time;
    hold_longest = hold_longest > release_time - fall_time ? hold_longest : release_time - fall_time;

    // Software waits for the flush to end before it reads the count.
    wait_flush_end(channel);
    reg_value(REG_FLUSH_DROPPED, "FLUSH_DROPPED", dropped_after);
    if (dropped_after - dropped_before != 0)
      fail($sformatf("%s: FLUSH_DROPPED rose by %0d though the controller had taken every entry, expected 0 (Pawpaw-FDM interface, mclk reset)",
                     round_name, dropped_after - dropped_before));

    // Each credit comes back exactly once, and the queue runs on.
    wait_lclk(40);
    if (returned != REQUESTS)
      fail($sformatf("%s: %0d M2S Req credits returned for %0d Reqs delivered, expected each once (Pawpaw-FDM interface, Credits)",
                     round_name, returned, REQUESTS));
    $display("BENCH flush_count: %s: reset held %0.1f mclk cycles, FLUSH_DROPPED %0d to %0d, %0d credits back",
             round_name, (release_time - fall_time) / MCLK_PERIOD, dropped_before, dropped_after, returned);
    send_requests(channel, 1);
    wait_lclk(60);
    if (taken[channel] != REQUESTS + 1 || returned != REQUESTS + 1)
      fail($sformatf("%s: a Req after the flush: %0d taken and %0d credits back, expected %0d of each",
                     round_name, taken[channel], returned, REQUESTS + 1));
    rounds++;
  endtask

  // Run
  initial begin
    logic [31:0] value;

    // Power-up, with every reset pin low from time 0
    #45.0;
    lclk_rst_n = 1'b1;
    mclk_rst_n = 2'b11;
    fclk_rst_n = 1'b1;
    mc_ready_next = 2'b11;
    wait_lclk(60);
    wait_flush_end(0);
    wait_flush_end(1);

    flush_round(0, 16, 0);
    flush_round(0, 40, 0);
    flush_round(0, 0, 4);
    flush_round(0, 0, 8);
    flush_round(1, 16, 0);
    flush_round(1, 40, 0);
    flush_round(1, 0, 4);
    flush_round(1, 0, 8);

    round_name = "end";
    reg_value(REG_M2S_REQ, "M2S_REQ", value);
    if (value != 8 * (REQUESTS + 1))
      fail($sformatf("M2S_REQ read %0d, expected %0d", value, 8 * (REQUESTS + 1)));
    $display("BENCH flush_count: %0d rounds of %0d Reqs, mclk resets held %0.1f to %0.1f cycles, %0d QUEUE_STATUS reads inside an mclk reset",
             rounds, REQUESTS, hold_shortest / MCLK_PERIOD, hold_longest / MCLK_PERIOD, status_reads_in_reset);
    finish_run(errors);
  end

  // Watchdog
  initial begin
    #20000.0;
    fail("watchdog: run still going after 20 us");
    finish_run(errors);
  end

endmodule
