// Clocks, ports and the block for the own benches, included inside the bench module

  // The bench sets MC_READY_START and AHB_READS ahead of the include and
  // defines fail, lclk_drive, lclk_sample and mclk_sample, which the code
  // below calls.

  localparam real MCLK_PERIOD = 1.25;
  localparam real FCLK_PERIOD = 2.5;

  // Message classes, numbered as their format codes
  localparam int REQ = 1;
  localparam int RSP = 2;
  localparam int DATA = 3;
  localparam int M2S_REQ = 4;
  localparam int M2S_RWD = 5;
  localparam int GRANT [6] = '{0, 8, 8, 6, 40, 24};

  // Streams, the four north ones first
  localparam int IO = 0;
  localparam int CACHE_REQ = 1;
  localparam int CACHE_RSP = 2;
  localparam int CACHE_DATA = 3;
  localparam int MC0 = 4;
  localparam int MC1 = 5;
  localparam string STREAM_NAME [6] = '{"io", "cache_req", "cache_rsp", "cache_data", "mc0", "mc1"};

  // Clocks and resets
  real lclk_period = 0.9;
  bit lclk_run = 1'b1;
  logic lclk = 1'b0;
  logic [1:0] mclk = 2'b00;
  logic fclk = 1'b0;
  logic lclk_rst_n = 1'b0;
  logic [1:0] mclk_rst_n = 2'b00;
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
  wire [1:0] mc_valid;
  wire [1:0] mc_first;
  wire [1:0] mc_last;
  wire [127:0] mc_hdr [2];
  wire [255:0] mc_data [2];
  logic [1:0] mc_ready = MC_READY_START;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [15:0] scan_out;

  // HREADY follows HREADYOUT for a bench that reads registers, and is tied
  // high on an idle bus, where HREADYOUT is unknown until the fclk reset.
  wire ahb_hready = AHB_READS ? ahb_hreadyout : 1'b1;

  wire [3:0] north_valid = {cache_data_valid, cache_rsp_valid, cache_req_valid, io_valid};
  wire [14:0] credit_fields = {link_crd_h2d_req, link_crd_h2d_rsp, link_crd_h2d_data, link_crd_m2s_req,
                               link_crd_m2s_rwd};

  // Every north ready high
  pawpaw_fdm dut (
    .lclk              (lclk),
    .lclk_rst_n        (lclk_rst_n),
    .mclk0             (mclk[0]),
    .mclk0_rst_n       (mclk_rst_n[0]),
    .mclk1             (mclk[1]),
    .mclk1_rst_n       (mclk_rst_n[1]),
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
    .mc0_valid         (mc_valid[0]),
    .mc0_first         (mc_first[0]),
    .mc0_last          (mc_last[0]),
    .mc0_hdr           (mc_hdr[0]),
    .mc0_data          (mc_data[0]),
    .mc0_ready         (mc_ready[0]),
    .mc1_valid         (mc_valid[1]),
    .mc1_first         (mc_first[1]),
    .mc1_last          (mc_last[1]),
    .mc1_hdr           (mc_hdr[1]),
    .mc1_data          (mc_data[1]),
    .mc1_ready         (mc_ready[1]),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (32'h0),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // Credits returned in this cycle
  function automatic int credits_back(int kind);
    case (kind)
      REQ: return int'(link_crd_h2d_req);
      RSP: return int'(link_crd_h2d_rsp);
      DATA: return int'(link_crd_h2d_data);
      M2S_REQ: return int'(link_crd_m2s_req);
      M2S_RWD: return int'(link_crd_m2s_rwd);
      default: return 0;
    endcase
  endfunction

  // Returned credits counted by class
  // The message is a format that takes the class, its count and the limit.
  function automatic void count_credits(ref int count [6], input int limit [6], input string message);
    for (int kind = REQ; kind <= M2S_RWD; kind++) begin
      count[kind] += credits_back(kind);
      if (count[kind] > limit[kind])
        fail($sformatf(message, kind, count[kind], limit[kind]));
    end
  endfunction

  // Link partner's beats
  // A flit is built in slots. slot_units holds the north-stream transfers
  // each slot makes, for a bench that counts them, and is 0 otherwise. The
  // beat that the block took at a sample leaves the queue at the next drive
  // point.
  typedef struct {
    logic [511:0] data;
    bit first;
    int units [4];
  } beat_t;

  logic [127:0] slots [16];
  int slot_units [16][4];
  beat_t tx [$];
  bit link_taken = 1'b0;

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
  endfunction

  function automatic void drop_taken_beat();
    if (link_taken) begin
      void'(tx.pop_front());
      link_taken = 1'b0;
    end
  endfunction

  function automatic void offer_beat(bit allowed);
    link_rx_valid = tx.size() != 0 && allowed;
    if (tx.size() != 0) begin
      link_rx_first = tx[0].first;
      link_rx_data = tx[0].data;
    end
  endfunction

  // lclk
  // The inputs are driven a quarter period after each rising edge and the
  // outputs sampled a quarter period before the next. With lclk_run low the
  // clock stops low at the end of a cycle, and it starts again with a rising
  // edge as soon as it is allowed to run.
  int lclk_edges = 0;
  event lclk_driven;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      lclk_period = text.atoreal();
    #0.5;
    forever begin
      if (!lclk_run)
        wait (lclk_run);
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

  // mclk
  // The controller's ready follows mc_ready_next from a drive point. A
  // quarter of 1.25 ns is not a whole number of picoseconds, so the quarters
  // alternate between 312 and 313 ps to keep the period exact.
  int mclk_edges [2] = '{0, 0};
  bit [1:0] mc_ready_next = MC_READY_START;
  event mclk_driven [2];

  for (genvar channel = 0; channel < 2; channel++) begin : g_mclk
    initial begin
      #(0.3 + 0.4 * channel);
      forever begin
        mclk[channel] = 1'b1;
        mclk_edges[channel]++;
        #0.312;
        mc_ready[channel] = mc_ready_next[channel];
        -> mclk_driven[channel];
        #0.313;
        mclk[channel] = 1'b0;
        #0.312;
        mclk_sample(channel);
        #0.313;
      end
    end
  end

  // fclk and the AHB master's sample point
  event fclk_driven;
  event fclk_sampled;
  logic fclk_ready_seen;
  logic fclk_resp_seen;
  logic [31:0] fclk_rdata_seen;

  initial begin
    #0.2;
    forever begin
      fclk = 1'b1;
      #(FCLK_PERIOD / 4.0);
      -> fclk_driven;
      #(FCLK_PERIOD / 4.0);
      fclk = 1'b0;
      #(FCLK_PERIOD / 4.0);
      fclk_ready_seen = ahb_hreadyout;
      fclk_resp_seen = ahb_hresp;
      fclk_rdata_seen = ahb_hrdata;
      -> fclk_sampled;
      #(FCLK_PERIOD / 4.0);
    end
  end

  // End of a run
  function automatic void finish_run(int error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  // Waits
  task automatic wait_lclk(int count);
    repeat (count)
      @(lclk_driven);
  endtask

  task automatic wait_mclk(int channel, int count);
    repeat (count)
      @(mclk_driven[channel]);
  endtask
