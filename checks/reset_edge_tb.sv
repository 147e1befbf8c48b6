`timescale 1ns/1ps

// lclk resets in mid-traffic, the pin falling at several phases of the cycle
module pawpaw_fdm_reset_edge_tb;

  localparam real MCLK_PERIOD = 1.25;
  localparam real FCLK_PERIOD = 2.5;
  localparam int HOLD_CYCLES = 20;
  localparam int OFFSETS = 16;

  // Message classes, numbered as their format codes
  localparam int REQ = 1;
  localparam int RSP = 2;
  localparam int DATA = 3;
  localparam int M2S_REQ = 4;
  localparam int M2S_RWD = 5;
  localparam int GRANT [6] = '{0, 8, 8, 6, 40, 24};

  // North streams
  localparam int IO = 0;
  localparam int CACHE_REQ = 1;
  localparam int CACHE_RSP = 2;
  localparam int CACHE_DATA = 3;
  localparam string STREAM_NAME [4] = '{"io", "cache_req", "cache_rsp", "cache_data"};

  localparam int PHASES = 7;
  localparam real PHASE [PHASES] = '{0.05, 0.2, 0.35, 0.5, 0.65, 0.8, 0.95};

  // Clocks and resets
  real lclk_period = 0.9;
  logic lclk = 1'b0;
  logic mclk0 = 1'b0;
  logic mclk1 = 1'b0;
  logic fclk = 1'b0;
  logic lclk_rst_n = 1'b0;
  logic mclk0_rst_n = 1'b0;
  logic mclk1_rst_n = 1'b0;
  logic fclk_rst_n = 1'b0;

  // Ports
  logic link_rx_valid = 1'b0;
  logic link_rx_first = 1'b0;
  logic [511:0] link_rx_data = '0;
  wire link_rx_ready;
  wire [2:0] link_crd_h2d_req;
  wire [2:0] link_crd_h2d_rsp;
  wire [2:0] link_crd_h2d_data;
  wire [2:0] link_crd_m2s_req;
  wire [2:0] link_crd_m2s_rwd;
  wire io_valid;
  wire io_first;
  wire io_last;
  wire [511:0] io_data;
  wire cache_req_valid;
  wire [127:0] cache_req_hdr;
  wire cache_rsp_valid;
  wire [127:0] cache_rsp_hdr;
  wire cache_data_valid;
  wire cache_data_first;
  wire cache_data_last;
  wire [127:0] cache_data_hdr;
  wire [255:0] cache_data;
  wire mc0_valid;
  wire mc0_first;
  wire mc0_last;
  wire [127:0] mc0_hdr;
  wire [255:0] mc0_data;
  wire mc1_valid;
  wire mc1_first;
  wire mc1_last;
  wire [127:0] mc1_hdr;
  wire [255:0] mc1_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [15:0] scan_out;

  // Every ready high
  pawpaw_fdm dut (
    .lclk              (lclk),
    .lclk_rst_n        (lclk_rst_n),
    .mclk0             (mclk0),
    .mclk0_rst_n       (mclk0_rst_n),
    .mclk1             (mclk1),
    .mclk1_rst_n       (mclk1_rst_n),
    .fclk              (fclk),
    .fclk_rst_n        (fclk_rst_n),
    .link_rx_valid     (link_rx_valid),
    .link_rx_first     (link_rx_first),
    .link_rx_data      (link_rx_data),
    .link_rx_ready     (link_rx_ready),
    .link_crd_h2d_req  (link_crd_h2d_req),
    .link_crd_h2d_rsp  (link_crd_h2d_rsp),
    .link_crd_h2d_data (link_crd_h2d_data),
    .link_crd_m2s_req  (link_crd_m2s_req),
    .link_crd_m2s_rwd  (link_crd_m2s_rwd),
    .io_valid          (io_valid),
    .io_first          (io_first),
    .io_last           (io_last),
    .io_data           (io_data),
    .io_ready          (1'b1),
    .cache_req_valid   (cache_req_valid),
    .cache_req_hdr     (cache_req_hdr),
    .cache_req_ready   (1'b1),
    .cache_rsp_valid   (cache_rsp_valid),
    .cache_rsp_hdr     (cache_rsp_hdr),
    .cache_rsp_ready   (1'b1),
    .cache_data_valid  (cache_data_valid),
    .cache_data_first  (cache_data_first),
    .cache_data_last   (cache_data_last),
    .cache_data_hdr    (cache_data_hdr),
    .cache_data        (cache_data),
    .cache_data_ready  (1'b1),
    .mc0_valid         (mc0_valid),
    .mc0_first         (mc0_first),
    .mc0_last          (mc0_last),
    .mc0_hdr           (mc0_hdr),
    .mc0_data          (mc0_data),
    .mc0_ready         (1'b1),
    .mc1_valid         (mc1_valid),
    .mc1_first         (mc1_first),
    .mc1_last          (mc1_last),
    .mc1_hdr           (mc1_hdr),
    .mc1_data          (mc1_data),
    .mc1_ready         (1'b1),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (12'h000),
    .ahb_htrans        (2'b00),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (32'h0),
    .ahb_hready        (1'b1),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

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
  typedef struct {
    logic [511:0] data;
    bit first;
    int units [4];
  } beat_t;

  beat_t tx [$];
  logic [127:0] slots [16];
  int slot_units [16][4];
  int credits [6];
  int flit_number = 0;
  int rwd_channel = 0;
  int unsigned serial = 1;
  bit partner_live = 1'b0;
  bit link_taken = 1'b0;

  function automatic void clear_slots(int flit_type);
    for (int slot = 0; slot < 16; slot++) begin
      slots[slot] = random128();
      slots[slot][3:0] = 4'd0;
      for (int stream = 0; stream < 4; stream++)
        slot_units[slot][stream] = 0;
    end
    slots[0][1:0] = 2'(flit_type);
  endfunction

  function automatic void push_flit();
    beat_t beat;
    for (int index = 0; index < 4; index++) begin
      beat.data = {slots[4 * index + 3], slots[4 * index + 2], slots[4 * index + 1], slots[4 * index]};
      beat.first = index == 0;
      for (int stream = 0; stream < 4; stream++) begin
        beat.units[stream] = 0;
        for (int slot = 4 * index; slot < 4 * index + 4; slot++)
          beat.units[stream] += slot_units[slot][stream];
      end
      tx.push_back(beat);
    end
    flit_number++;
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
    if (link_taken) begin
      void'(tx.pop_front());
      link_taken = 1'b0;
    end
    if (tx.size() == 0) begin
      if (!partner_live)
        make_idle();
      else if (flit_number % 2 == 0)
        make_cache_mem();
      else
        make_io();
    end
    link_rx_valid = 1'b1;
    link_rx_first = tx[0].first;
    link_rx_data = tx[0].data;
  endfunction

  // Reset rounds
  // reset_base is the last lclk edge before the pin falls (E0), so the logic
  // is in reset from edge reset_base + 3. It stays in reset up to
  // release_edge, the second edge after the pin rises.
  int lclk_edges = 0;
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
    logic north_valid [4];
    logic [14:0] credit_fields;

    next_edge = lclk_edges + 1;
    in_reset = reset_base >= 0 && (release_edge < 0 || next_edge <= release_edge);
    north_valid[IO] = io_valid;
    north_valid[CACHE_REQ] = cache_req_valid;
    north_valid[CACHE_RSP] = cache_rsp_valid;
    north_valid[CACHE_DATA] = cache_data_valid;
    credit_fields = {link_crd_h2d_req, link_crd_h2d_rsp, link_crd_h2d_data, link_crd_m2s_req,
                     link_crd_m2s_rwd};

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
    if (partner_live) begin
      credits[REQ] += int'(link_crd_h2d_req);
      credits[RSP] += int'(link_crd_h2d_rsp);
      credits[DATA] += int'(link_crd_h2d_data);
      credits[M2S_REQ] += int'(link_crd_m2s_req);
      credits[M2S_RWD] += int'(link_crd_m2s_rwd);
      for (int kind = 1; kind <= 5; kind++)
        if (credits[kind] > GRANT[kind])
          fail($sformatf("class %0d: link partner holds %0d credits, grant %0d (Pawpaw-FDM interface, Credits)",
                         kind, credits[kind], GRANT[kind]));
    end

    // After the release
    if (release_base >= 0 && lclk_edges > release_base) begin
      if (link_rx_ready === 1'b1)
        ready_seen = 1'b1;
      if (lclk_edges == release_base + 4 && !ready_seen)
        fail($sformatf("lclk reset at %0.2f of the cycle: link_rx_ready not up within four cycles of the release (Pawpaw-FDM interface, lclk reset)",
                       PHASE[phase_index]));
    end
  endfunction

  event lclk_driven;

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
    repeat (HOLD_CYCLES)
      @(lclk_driven);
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

  // Clocks
  // lclk's process also drives the inputs a quarter period after each rising
  // edge and samples the outputs a quarter period before the next.
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      lclk_period = text.atoreal();
    #0.5;
    forever begin
      lclk = 1'b1;
      lclk_edges++;
      #(lclk_period / 4.0);
      lclk_drive();
      -> lclk_driven;
      #(lclk_period / 4.0);
      lclk = 1'b0;
      #(lclk_period / 4.0);
      lclk_sample();
      #(lclk_period / 4.0);
    end
  end

  initial begin
    #0.3;
    forever begin
      mclk0 = 1'b1;
      #(MCLK_PERIOD / 2.0);
      mclk0 = 1'b0;
      #(MCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #0.7;
    forever begin
      mclk1 = 1'b1;
      #(MCLK_PERIOD / 2.0);
      mclk1 = 1'b0;
      #(MCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #0.2;
    forever begin
      fclk = 1'b1;
      #(FCLK_PERIOD / 2.0);
      fclk = 1'b0;
      #(FCLK_PERIOD / 2.0);
    end
  end

  // Run
  initial begin
    string summary;

    // Power-up, with every reset pin low from time 0
    #45.0;
    mclk0_rst_n = 1'b1;
    mclk1_rst_n = 1'b1;
    fclk_rst_n = 1'b1;
    @(lclk_driven);
    lclk_rst_n = 1'b1;
    partner_restart();

    // Each phase meets the flit stream at every offset of its four-flit pattern.
    repeat (60)
      @(lclk_driven);
    for (int phase = 0; phase < PHASES; phase++)
      for (int offset = 0; offset < OFFSETS; offset++) begin
        repeat (40 + offset)
          @(lclk_driven);
        reset_round(phase);
      end
    repeat (40)
      @(lclk_driven);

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
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #50000.0;
    fail("watchdog: run still going after 50 us");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
