`timescale 1ns/1ps

// lclk resets in mid-traffic, the pin falling at several phases of the cycle
module pawpaw_fdm_reset_edge_tb;

  localparam int HOLD_CYCLES = 20;
  localparam int OFFSETS = 16;

  localparam int PHASES = 7;
  localparam real PHASE [PHASES] = '{0.05, 0.2, 0.35, 0.5, 0.65, 0.8, 0.95};

  // Every ready high, and the AHB bus idle
  localparam bit [1:0] MC_READY_START = 2'b11;
  localparam bit AHB_READS = 1'b0;

  `include "bench_harness.svh"

  // Reports
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // Random stream
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Link partner
  // It offers a beat in every cycle. A flit of cache-mem messages and a CXL.io
  // flit take turns, so that every north stream and both channels carry
  // traffic, and headers are placed only against credits.
  int credits [6];
  int flit_number = 0;
  int rwd_channel = 0;
  int unsigned serial = 1;
  bit partner_live = 1'b0;

  function automatic void clear_slots(int flit_type);
    for (int slot = 0; slot < 16; slot++) begin
      slots[slot] = random128();
      slots[slot][3:0] = 4'd0;
      for (int stream = 0; stream < 4; stream++)
        slot_units[slot][stream] = 0;
    end
    slots[0][1:0] = 2'(flit_type);
  endfunction

  function automatic void make_idle();
    clear_slots(0);
    push_flit();
  endfunction

  function automatic void make_io();
    clear_slots(1);
    for (int slot = 0; slot < 16; slot += 4)
      slot_units[slot][IO] = 1;
    push_flit();
  endfunction

  // A message goes in only with a credit and room in slots 1 to 14, and the
  // next one takes the slot otherwise.
  function automatic int place(int slot, int kind, int channel);
    int size;
    size = (kind == DATA || kind == M2S_RWD) ? 5 : 1;
    if (slot + size > 15 || credits[kind] == 0)
      return slot;
    credits[kind]--;
    slots[slot] = random128();
    slots[slot][3:0] = 4'(kind);
    slots[slot][63:32] = serial;
    slots[slot][70] = channel[0];
    serial++;
    case (kind)
      REQ: slot_units[slot][CACHE_REQ] = 1;
      RSP: slot_units[slot][CACHE_RSP] = 1;
      DATA: slot_units[slot][CACHE_DATA] = 2;
      default: ;
    endcase
    for (int offset = 1; offset < size; offset++)
      slots[slot + offset] = random128();
    return slot + size;
  endfunction

  function automatic void make_cache_mem();
    int slot;
    clear_slots(2);
    slot = 1;
    if (flit_number % 4 == 0) begin
      slot = place(slot, REQ, 0);
      slot = place(slot, RSP, 0);
      slot = place(slot, DATA, 0);
      slot = place(slot, REQ, 0);
      slot = place(slot, RSP, 0);
      slot = place(slot, M2S_REQ, 0);
      slot = place(slot, REQ, 0);
      slot = place(slot, RSP, 0);
      slot = place(slot, M2S_REQ, 1);
    end else begin
      slot = place(slot, REQ, 0);
      slot = place(slot, RSP, 0);
      slot = place(slot, M2S_RWD, rwd_channel);
      slot = place(slot, REQ, 0);
      slot = place(slot, RSP, 0);
      slot = place(slot, DATA, 0);
      rwd_channel = 1 - rwd_channel;
    end
    push_flit();
  endfunction

  // Both sides start again from the initial grants, with beat 0 of a flit.
  function automatic void partner_restart();
    tx.delete();
    link_taken = 1'b0;
    flit_number = 0;
    for (int kind = 1; kind <= 5; kind++)
      credits[kind] = GRANT[kind];
    partner_live = 1'b1;
  endfunction

  // Through an lclk reset the partner goes on offering beats, idle flits once
  // its flits run out, and whatever the block takes counts as taken.
  function automatic void lclk_drive();
    drop_taken_beat();
    if (tx.size() == 0) begin
      if (!partner_live)
        make_idle();
      else if (flit_number % 2 == 0)
        make_cache_mem();
      else
        make_io();
      flit_number++;
    end
    offer_beat(1'b1);
  endfunction

  // Reset rounds
  // reset_base is the last lclk edge before the pin falls (E0), so the logic
  // is in reset from edge reset_base + 3. It stays in reset up to
  // release_edge, the second edge after the pin rises.
  int reset_base = -1;
  int release_edge = -1;
  int release_base = -1;
  int phase_index = 0;
  bit ready_seen = 1'b0;
  int rounds = 0;

  // Messages of each north stream taken on the flit input and delivered since
  // the last release, counted in transfers (two for an H2D Data line)
  int sent [4];
  int delivered [4];
  int busy_at_reset [PHASES][4];
  int moves_before [5];

  function automatic string edge_name(int edge_number);
    return $sformatf("E%0d", edge_number - reset_base);
  endfunction

  function automatic void lclk_sample();
    int next_edge;
    bit in_reset;
    bit link_move;

    next_edge = lclk_edges + 1;
    in_reset = reset_base >= 0 && (release_edge < 0 || next_edge <= release_edge);

    // From the edge at which the reset reaches the logic, nothing is taken
    // and nothing offered.
    if (in_reset && next_edge >= reset_base + 3) begin
      if (link_rx_valid && link_rx_ready !== 1'b0)
        fail($sformatf("lclk reset at %0.2f of the cycle: beat taken on edge %s, where the reset has reached the logic (Pawpaw-FDM interface, Collisions and races)",
                       PHASE[phase_index], edge_name(next_edge)));
      for (int stream = 0; stream < 4; stream++)
        if (north_valid[stream] !== 1'b0)
          fail($sformatf("lclk reset at %0.2f of the cycle: %s transfer on edge %s, where the reset has reached the logic (Pawpaw-FDM interface, Collisions and races)",
                         PHASE[phase_index], STREAM_NAME[stream], edge_name(next_edge)));
    end
    if (in_reset && lclk_edges >= reset_base + 3 && credit_fields !== '0)
      fail($sformatf("lclk reset at %0.2f of the cycle: credit fields %h after edge %s (Pawpaw-FDM interface, lclk reset)",
                     PHASE[phase_index], credit_fields, edge_name(lclk_edges)));

    // Coverage: a message that the block holds at E3 would be offered there.
    if (in_reset && next_edge == reset_base + 3)
      for (int stream = 0; stream < 4; stream++)
        if (sent[stream] > delivered[stream])
          busy_at_reset[phase_index][stream]++;
    if (in_reset && next_edge < reset_base + 3) begin
      if (link_rx_valid && link_rx_ready === 1'b1)
        moves_before[4]++;
      for (int stream = 0; stream < 4; stream++)
        if (north_valid[stream] === 1'b1)
          moves_before[stream]++;
    end

    // Transfers
    link_move = link_rx_valid && link_rx_ready === 1'b1;
    if (link_move) begin
      link_taken = 1'b1;
      for (int stream = 0; stream < 4; stream++)
        sent[stream] += tx[0].units[stream];
    end
    for (int stream = 0; stream < 4; stream++)
      if (north_valid[stream] === 1'b1)
        delivered[stream]++;

    // Credits
    if (partner_live)
      count_credits(credits, GRANT,
                    "class %0d: link partner holds %0d credits, grant %0d (Pawpaw-FDM interface, Credits)");

    // After the release
    if (release_base >= 0 && lclk_edges > release_base) begin
      if (link_rx_ready === 1'b1)
        ready_seen = 1'b1;
      if (lclk_edges == release_base + 4 && !ready_seen)
        fail($sformatf("lclk reset at %0.2f of the cycle: link_rx_ready not up within four cycles of the release (Pawpaw-FDM interface, lclk reset)",
                       PHASE[phase_index]));
    end
  endfunction

  // No checks in the mclk domains
  function automatic void mclk_sample(int channel);
  endfunction

  // The pin falls at the given fraction of the cycle after edge E0 and is
  // released at a drive point, where the partner offers beat 0 of a flit.
  task automatic reset_round(int phase);
    @(posedge lclk);
    #(PHASE[phase] * lclk_period);
    phase_index = phase;
    reset_base = lclk_edges;
    release_edge = -1;
    release_base = -1;
    lclk_rst_n = 1'b0;
    partner_live = 1'b0;
    wait_lclk(HOLD_CYCLES);
    lclk_rst_n = 1'b1;
    release_base = lclk_edges;
    release_edge = lclk_edges + 2;
    ready_seen = 1'b0;
    for (int stream = 0; stream < 4; stream++) begin
      sent[stream] = 0;
      delivered[stream] = 0;
    end
    partner_restart();
    rounds++;
  endtask

  // Run
  initial begin
    string summary;

    // Power-up, with every reset pin low from time 0
    #45.0;
    mclk_rst_n = 2'b11;
    fclk_rst_n = 1'b1;
    wait_lclk(1);
    lclk_rst_n = 1'b1;
    partner_restart();

    // Each phase meets the flit stream at every offset of its four-flit pattern.
    wait_lclk(60);
    for (int phase = 0; phase < PHASES; phase++)
      for (int offset = 0; offset < OFFSETS; offset++) begin
        wait_lclk(40 + offset);
        reset_round(phase);
      end
    wait_lclk(40);

    // A phase at which some stream never held a message at E3 proves little.
    for (int phase = 0; phase < PHASES; phase++)
      for (int stream = 0; stream < 4; stream++)
        if (busy_at_reset[phase][stream] == 0)
          fail($sformatf("bench: no lclk reset at %0.2f of the cycle met a %s message inside the block",
                         PHASE[phase], STREAM_NAME[stream]));

    $display("BENCH reset_edge: %0d lclk resets, %0d at each of %0d phases from %0.2f to %0.2f of the cycle",
             rounds, OFFSETS, PHASES, PHASE[0], PHASE[PHASES - 1]);
    for (int stream = 0; stream < 4; stream++) begin
      summary = "";
      for (int phase = 0; phase < PHASES; phase++)
        summary = {summary, $sformatf(" %0d", busy_at_reset[phase][stream])};
      $display("BENCH reset_edge: %s message inside the block at E3, resets by phase:%s",
               STREAM_NAME[stream], summary);
    end
    $display("BENCH reset_edge: transfers on E1 and E2: link %0d, io %0d, cache_req %0d, cache_rsp %0d, cache_data %0d",
             moves_before[4], moves_before[IO], moves_before[CACHE_REQ], moves_before[CACHE_RSP],
             moves_before[CACHE_DATA]);
    finish_run(errors);
  end

  // Watchdog
  initial begin
    #50000.0;
    fail("watchdog: run still going after 50 us");
    finish_run(errors);
  end

endmodule
