`timescale 1ns/1ps

// One block from a planted power-up state, its link partner and its checks
module pawpaw_fdm_powerup_start_case #(
  parameter int START = 0
) (
  input  logic lclk,
  input  logic mclk0,
  input  logic mclk1,
  input  logic fclk,
  input  logic lclk_rst_n,
  input  logic mclk0_rst_n,
  input  logic mclk1_rst_n,
  input  logic fclk_rst_n,
  output int   errors,
  output bit   done
);

  localparam string START_NAME [6] = '{"io output buffer", "cache_req output buffer",
                                       "cache_rsp output buffer", "cache_data output buffer",
                                       "slot decode", "reassembly"};

  // Streams, the four north ones first
  localparam int IO = 0;
  localparam int CACHE_REQ = 1;
  localparam int CACHE_RSP = 2;
  localparam int CACHE_DATA = 3;
  localparam int MC0 = 4;
  localparam int MC1 = 5;
  localparam string STREAM_NAME [6] = '{"io", "cache_req", "cache_rsp", "cache_data", "mc0", "mc1"};

  // The link partner never sends serial ffffffff, so a port that offers a
  // planted header fails as a message that was never sent.
  localparam logic [127:0] PLANTED_REQ = 128'h0000_0000_0000_0000_FFFF_FFFF_0000_0001;
  localparam logic [127:0] PLANTED_RSP = 128'h0000_0000_0000_0000_FFFF_FFFF_0000_0002;
  localparam logic [127:0] PLANTED_DATA = 128'h0000_0000_0000_0000_FFFF_FFFF_0000_0003;
  localparam logic [127:0] PLANTED_M2S = 128'h0000_0000_0000_0040_FFFF_FFFF_0000_0004;
  localparam logic [511:0] PLANTED_BEAT = {4{128'hDEAD_BEEF_0000_0000_FFFF_FFFF_0000_0001}};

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
    force BUFFER.offered = 1'b1; \
    force BUFFER.busy = 1'b0; \
    force BUFFER.held = '0; \
    force BUFFER.taken = 1'b0; \
    force BUFFER.select = '0; \
    force BUFFER.entry[0] = ENTRY;

  `define FREE_BUFFER(BUFFER) \
    release BUFFER.offered; \
    release BUFFER.busy; \
    release BUFFER.held; \
    release BUFFER.taken; \
    release BUFFER.select; \
    release BUFFER.entry[0];

  initial begin
    errors = 0;
    done = 1'b0;
    force dut.u_lclk_reset.u_sync.stage1 = 1'b1;
    force dut.u_lclk_reset.u_sync.stage2 = 1'b1;
    case (START)
      0: begin
        `PLANT_BUFFER(dut.u_egress.u_io_out, {1'b0, 1'b1, PLANTED_BEAT})
      end
      1: begin
        `PLANT_BUFFER(dut.u_egress.u_req_out, PLANTED_REQ)
      end
      2: begin
        `PLANT_BUFFER(dut.u_egress.u_rsp_out, PLANTED_RSP)
      end
      3: begin
        `PLANT_BUFFER(dut.u_egress.u_data_out, {1'b0, 1'b1, PLANTED_DATA, PLANTED_BEAT[255:0]})
      end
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
      0: begin
        `FREE_BUFFER(dut.u_egress.u_io_out)
      end
      1: begin
        `FREE_BUFFER(dut.u_egress.u_req_out)
      end
      2: begin
        `FREE_BUFFER(dut.u_egress.u_rsp_out)
      end
      3: begin
        `FREE_BUFFER(dut.u_egress.u_data_out)
      end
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
      0: if (dut.u_egress.u_io_out.offered !== 1'b1 || dut.u_egress.u_io_out.entry[0][511:0] !== PLANTED_BEAT)
           fail("the start state was not planted");
      1: if (dut.u_egress.u_req_out.offered !== 1'b1 || dut.u_egress.u_req_out.entry[0] !== PLANTED_REQ)
           fail("the start state was not planted");
      2: if (dut.u_egress.u_rsp_out.offered !== 1'b1 || dut.u_egress.u_rsp_out.entry[0] !== PLANTED_RSP)
           fail("the start state was not planted");
      3: if (dut.u_egress.u_data_out.offered !== 1'b1 || dut.u_egress.u_data_out.entry[0][383:256] !== PLANTED_DATA)
           fail("the start state was not planted");
      4: if (dut.u_decode.carry !== 3'd2 || dut.u_decode.b_req_select !== 16'h8421 || dut.u_decode.b_valid !== 1'b0)
           fail("the start state was not planted");
      5: if (dut.u_reasm.line_busy !== 2'b11 || dut.u_reasm.u_fifo0.count !== 4'd5 || dut.u_reasm.busy !== 1'b0)
           fail("the start state was not planted");
      default: ;
    endcase
  end

  // Link partner and scoreboard
  // After the release the partner sends one CXL.io flit and one cache-mem
  // flit with a message of every class, and each stream must deliver exactly
  // those, in order.
  real lclk_period = 0.9;
  logic [127:0] slots [16];
  logic [512:0] tx [$];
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

  function automatic void push_flit();
    for (int beat = 0; beat < 4; beat++)
      tx.push_back({beat == 0, slots[4 * beat + 3], slots[4 * beat + 2], slots[4 * beat + 1], slots[4 * beat]});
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
  int lclk_edges = 0;
  int lclk_release = -1;
  bit link_taken = 1'b0;

  function automatic void lclk_drive();
    if (link_taken) begin
      void'(tx.pop_front());
      link_taken = 1'b0;
    end
    if (lclk_release >= 0 && lclk_edges == lclk_release + 40)
      send_traffic();
    link_rx_valid = tx.size() != 0;
    if (tx.size() != 0) begin
      link_rx_first = tx[0][512];
      link_rx_data = tx[0][511:0];
    end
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
    logic [3:0] north_valid;
    logic [14:0] credit_fields;
    if (lclk_release < 0 && lclk_rst_n === 1'b1)
      lclk_release = lclk_edges;
    in_reset = lclk_release < 0 || lclk_edges <= lclk_release + 2;
    north_valid = {cache_data_valid, cache_rsp_valid, cache_req_valid, io_valid};
    credit_fields = {link_crd_h2d_req, link_crd_h2d_rsp, link_crd_h2d_data, link_crd_m2s_req,
                     link_crd_m2s_rwd};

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
      returned[1] += int'(link_crd_h2d_req);
      returned[2] += int'(link_crd_h2d_rsp);
      returned[3] += int'(link_crd_h2d_data);
      returned[4] += int'(link_crd_m2s_req);
      returned[5] += int'(link_crd_m2s_rwd);
      for (int kind = 1; kind <= 5; kind++)
        if (returned[kind] > sent_credits[kind])
          fail($sformatf("class %0d: %0d credits returned for %0d messages sent (Pawpaw-FDM interface, Credits)",
                         kind, returned[kind], sent_credits[kind]));
    end
  endfunction

  // mclk domains, in reset from their own third edge
  int mclk_edges [2] = '{0, 0};
  int mclk_release [2] = '{-1, -1};

  function automatic void mclk_sample(int channel);
    logic valid;
    logic [385:0] payload;
    logic pin;
    bit in_reset;
    valid = channel == 0 ? mc0_valid : mc1_valid;
    payload = channel == 0 ? {mc0_first, mc0_last, mc0_hdr, mc0_data} : {mc1_first, mc1_last, mc1_hdr, mc1_data};
    pin = channel == 0 ? mclk0_rst_n : mclk1_rst_n;
    if (mclk_release[channel] < 0 && pin === 1'b1)
      mclk_release[channel] = mclk_edges[channel];
    in_reset = mclk_release[channel] < 0 || mclk_edges[channel] <= mclk_release[channel] + 2;
    if (mclk_edges[channel] >= 3 && in_reset && valid !== 1'b0)
      fail($sformatf("mc%0d_valid high after mclk%0d edge %0d, with the domain in reset from edge 3 (Pawpaw-FDM interface, Clocks and resets)",
                     channel, channel, mclk_edges[channel]));
    if (!in_reset && valid !== 1'b0)
      transfer(MC0 + channel, 514'(payload));
  endfunction

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      lclk_period = text.atoreal();
    forever begin
      @(posedge lclk);
      lclk_edges++;
      #(lclk_period / 4.0);
      lclk_drive();
      #(lclk_period / 2.0);
      lclk_sample();
    end
  end

  initial
    forever begin
      @(posedge mclk0);
      mclk_edges[0]++;
      #(0.75 * 1.25);
      mclk_sample(0);
    end

  initial
    forever begin
      @(posedge mclk1);
      mclk_edges[1]++;
      #(0.75 * 1.25);
      mclk_sample(1);
    end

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

  real lclk_period = 0.9;
  logic lclk = 1'b0;
  logic mclk0 = 1'b0;
  logic mclk1 = 1'b0;
  logic fclk = 1'b0;
  logic lclk_rst_n = 1'b0;
  logic mclk0_rst_n = 1'b0;
  logic mclk1_rst_n = 1'b0;
  logic fclk_rst_n = 1'b0;

  int errors [STARTS];
  bit done [STARTS];

  for (genvar start = 0; start < STARTS; start++) begin : g_start
    pawpaw_fdm_powerup_start_case #(.START(start)) u_case (
      .lclk        (lclk),
      .mclk0       (mclk0),
      .mclk1       (mclk1),
      .fclk        (fclk),
      .lclk_rst_n  (lclk_rst_n),
      .mclk0_rst_n (mclk0_rst_n),
      .mclk1_rst_n (mclk1_rst_n),
      .fclk_rst_n  (fclk_rst_n),
      .errors      (errors[start]),
      .done        (done[start])
    );
  end

  // Clocks, the first edges well after the planted state has settled
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      lclk_period = text.atoreal();
    #0.5;
    forever begin
      lclk = 1'b1;
      #(lclk_period / 2.0);
      lclk = 1'b0;
      #(lclk_period / 2.0);
    end
  end

  initial begin
    #0.3;
    forever begin
      mclk0 = 1'b1;
      #0.625;
      mclk0 = 1'b0;
      #0.625;
    end
  end

  initial begin
    #0.7;
    forever begin
      mclk1 = 1'b1;
      #0.625;
      mclk1 = 1'b0;
      #0.625;
    end
  end

  initial begin
    #0.2;
    forever begin
      fclk = 1'b1;
      #1.25;
      fclk = 1'b0;
      #1.25;
    end
  end

  // Each pin rises at a falling edge of its own clock, after 24 cycles of it
  // (20 of fclk).
  initial begin
    repeat (24)
      @(posedge lclk);
    @(negedge lclk);
    lclk_rst_n = 1'b1;
  end

  initial begin
    repeat (24)
      @(posedge mclk0);
    @(negedge mclk0);
    mclk0_rst_n = 1'b1;
  end

  initial begin
    repeat (24)
      @(posedge mclk1);
    @(negedge mclk1);
    mclk1_rst_n = 1'b1;
  end

  initial begin
    repeat (20)
      @(posedge fclk);
    @(negedge fclk);
    fclk_rst_n = 1'b1;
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
