// Receive flit demultiplexer for one CXL x8 port.
module pawpaw_fdm #(
  parameter int LINE_BUFFERS = 2
) (
  // Clocks and resets
  input  logic         lclk,
  input  logic         lclk_rst_n,
  input  logic         mclk0,
  input  logic         mclk0_rst_n,
  input  logic         mclk1,
  input  logic         mclk1_rst_n,
  input  logic         fclk,
  input  logic         fclk_rst_n,

  // West: flit input
  input  logic         link_rx_valid,
  input  logic         link_rx_first,
  input  logic [511:0] link_rx_data,
  output logic         link_rx_ready,

  // West: credit return
  output logic [2:0]   link_crd_h2d_req,
  output logic [2:0]   link_crd_h2d_rsp,
  output logic [2:0]   link_crd_h2d_data,
  output logic [2:0]   link_crd_m2s_req,
  output logic [2:0]   link_crd_m2s_rwd,

  // North: CXL.io stream
  output logic         io_valid,
  output logic         io_first,
  output logic         io_last,
  output logic [511:0] io_data,
  input  logic         io_ready,

  // North: cache streams, one per H2D class
  output logic         cache_req_valid,
  output logic [127:0] cache_req_hdr,
  input  logic         cache_req_ready,
  output logic         cache_rsp_valid,
  output logic [127:0] cache_rsp_hdr,
  input  logic         cache_rsp_ready,
  output logic         cache_data_valid,
  output logic         cache_data_first,
  output logic         cache_data_last,
  output logic [127:0] cache_data_hdr,
  output logic [255:0] cache_data,
  input  logic         cache_data_ready,

  // East: channel 0, on mclk0
  output logic         mc0_valid,
  output logic         mc0_first,
  output logic         mc0_last,
  output logic [127:0] mc0_hdr,
  output logic [255:0] mc0_data,
  input  logic         mc0_ready,

  // East: channel 1, on mclk1
  output logic         mc1_valid,
  output logic         mc1_first,
  output logic         mc1_last,
  output logic [127:0] mc1_hdr,
  output logic [255:0] mc1_data,
  input  logic         mc1_ready,

  // South: AHB-Lite slave, on fclk
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // South: scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset synchronizers
  logic                 lclk_rst;
  logic                 mclk0_rst;
  logic                 mclk1_rst;
  logic                 fclk_rst;

  fdm_reset_sync u_lclk_reset (
    .clk       (lclk),
    .rst_n_pin (lclk_rst_n),
    .rst       (lclk_rst)
  );

  fdm_reset_sync u_mclk0_reset (
    .clk       (mclk0),
    .rst_n_pin (mclk0_rst_n),
    .rst       (mclk0_rst)
  );

  fdm_reset_sync u_mclk1_reset (
    .clk       (mclk1),
    .rst_n_pin (mclk1_rst_n),
    .rst       (mclk1_rst)
  );

  fdm_reset_sync u_fclk_reset (
    .clk       (fclk),
    .rst_n_pin (fclk_rst_n),
    .rst       (fclk_rst)
  );

  // Region clocks
  logic                 decode_clk;
  logic                 reasm_clk;
  logic                 qw0_clk;
  logic                 qw1_clk;
  logic                 egress_clk;
  logic                 decode_enable;
  logic                 reasm_enable;
  logic                 qw0_enable;
  logic                 qw1_enable;
  logic                 egress_enable;

  fdm_clock_gate u_gate_decode (
    .clk         (lclk),
    .enable      (decode_enable),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  fdm_clock_gate u_gate_reasm (
    .clk         (lclk),
    .enable      (reasm_enable),
    .test_enable (scan_en),
    .gated_clk   (reasm_clk)
  );

  fdm_clock_gate u_gate_qw0 (
    .clk         (lclk),
    .enable      (qw0_enable),
    .test_enable (scan_en),
    .gated_clk   (qw0_clk)
  );

  fdm_clock_gate u_gate_qw1 (
    .clk         (lclk),
    .enable      (qw1_enable),
    .test_enable (scan_en),
    .gated_clk   (qw1_clk)
  );

  fdm_clock_gate u_gate_egress (
    .clk         (lclk),
    .enable      (egress_enable),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  // Ingress
  logic                 stall_request;
  logic                 stall_decode;
  logic                 stall_reasm;
  logic                 stall_egress;
  logic                 cm_valid;
  logic                 io_beat_valid;
  logic [1:0]           beat_index;
  logic [511:0]         beat_data;
  logic                 wake_decode;
  logic                 wake_egress;
  logic                 wake_reset;
  logic                 credit_h2d_req;
  logic                 credit_h2d_rsp;
  logic                 credit_h2d_data;
  logic [1:0]           q0_freed_req;
  logic [1:0]           q0_freed_rwd;
  logic                 q0_drop_valid;
  logic [6:0]           q0_drop_req;
  logic [6:0]           q0_drop_rwd;
  logic [1:0]           q1_freed_req;
  logic [1:0]           q1_freed_rwd;
  logic                 q1_drop_valid;
  logic [6:0]           q1_drop_req;
  logic [6:0]           q1_drop_rwd;
  logic                 event_flit;
  logic                 event_idle;
  logic                 event_io;
  logic                 event_cm;
  logic                 event_bad;
  logic                 event_stall;

  fdm_ingress u_ingress (
    .clk               (lclk),
    .rst               (lclk_rst),
    .link_rx_valid     (link_rx_valid),
    .link_rx_first     (link_rx_first),
    .link_rx_data      (link_rx_data),
    .link_rx_ready     (link_rx_ready),
    .stall_request     (stall_request),
    .stall_decode      (stall_decode),
    .stall_reasm       (stall_reasm),
    .stall_egress      (stall_egress),
    .cm_valid          (cm_valid),
    .io_valid          (io_beat_valid),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .wake_decode       (wake_decode),
    .wake_egress       (wake_egress),
    .wake_reset        (wake_reset),
    .freed_h2d_req     (credit_h2d_req),
    .freed_h2d_rsp     (credit_h2d_rsp),
    .freed_h2d_data    (credit_h2d_data),
    .q0_freed_req      (q0_freed_req),
    .q0_freed_rwd      (q0_freed_rwd),
    .q0_drop_valid     (q0_drop_valid),
    .q0_drop_req       (q0_drop_req),
    .q0_drop_rwd       (q0_drop_rwd),
    .q1_freed_req      (q1_freed_req),
    .q1_freed_rwd      (q1_freed_rwd),
    .q1_drop_valid     (q1_drop_valid),
    .q1_drop_req       (q1_drop_req),
    .q1_drop_rwd       (q1_drop_rwd),
    .link_crd_h2d_req  (link_crd_h2d_req),
    .link_crd_h2d_rsp  (link_crd_h2d_rsp),
    .link_crd_h2d_data (link_crd_h2d_data),
    .link_crd_m2s_req  (link_crd_m2s_req),
    .link_crd_m2s_rwd  (link_crd_m2s_rwd),
    .event_flit        (event_flit),
    .event_idle        (event_idle),
    .event_io          (event_io),
    .event_cm          (event_cm),
    .event_bad         (event_bad),
    .event_stall       (event_stall)
  );

  // Slot decode
  logic [1:0]           interleave;
  logic                 a_starts_rwd;
  logic                 a_memory;
  logic                 b_valid;
  logic                 b_write;
  logic                 b_starts_rwd;
  logic                 b_memory;
  logic                 b_feeds_reasm;
  logic                 b_feeds_egress;
  logic [3:0]           ch0_write;
  logic [3:0][127:0]    ch0_lane;
  logic [2:0]           ch0_count;
  logic [3:0]           ch1_write;
  logic [3:0][127:0]    ch1_lane;
  logic [2:0]           ch1_count;
  logic [3:0]           req_write;
  logic [3:0][127:0]    req_lane;
  logic [2:0]           req_count;
  logic [3:0]           rsp_write;
  logic [3:0][127:0]    rsp_lane;
  logic [2:0]           rsp_count;
  logic                 data_hdr_write;
  logic [127:0]         data_hdr_lane;
  logic [3:0]           quarter_write;
  logic [3:0]           quarter_new;
  logic [3:0]           quarter_rwd;
  logic [3:0][127:0]    quarter_lane;
  logic [2:0]           count_h2d_req;
  logic [2:0]           count_h2d_rsp;
  logic                 count_h2d_data;
  logic [2:0]           count_m2s_req;
  logic                 count_m2s_rwd;
  logic [2:0]           count_malformed;

  fdm_decode u_decode (
    .clk             (decode_clk),
    .rst             (lclk_rst),
    .stall           (stall_decode),
    .interleave      (interleave),
    .beat_valid      (cm_valid),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .a_starts_rwd    (a_starts_rwd),
    .a_memory        (a_memory),
    .b_valid         (b_valid),
    .b_write         (b_write),
    .b_starts_rwd    (b_starts_rwd),
    .b_memory        (b_memory),
    .b_feeds_reasm   (b_feeds_reasm),
    .b_feeds_egress  (b_feeds_egress),
    .ch0_write       (ch0_write),
    .ch0_lane        (ch0_lane),
    .ch0_count       (ch0_count),
    .ch1_write       (ch1_write),
    .ch1_lane        (ch1_lane),
    .ch1_count       (ch1_count),
    .req_write       (req_write),
    .req_lane        (req_lane),
    .req_count       (req_count),
    .rsp_write       (rsp_write),
    .rsp_lane        (rsp_lane),
    .rsp_count       (rsp_count),
    .data_hdr_write  (data_hdr_write),
    .data_hdr_lane   (data_hdr_lane),
    .quarter_write   (quarter_write),
    .quarter_new     (quarter_new),
    .quarter_rwd     (quarter_rwd),
    .quarter_lane    (quarter_lane),
    .count_h2d_req   (count_h2d_req),
    .count_h2d_rsp   (count_h2d_rsp),
    .count_h2d_data  (count_h2d_data),
    .count_m2s_req   (count_m2s_req),
    .count_m2s_rwd   (count_m2s_rwd),
    .count_malformed (count_malformed)
  );

  // Reassembly
  logic                 q0_entry_valid;
  logic [127:0]         q0_entry_hdr;
  logic                 q0_entry_rwd;
  logic [511:0]         q0_entry_line;
  logic                 q0_entry_ready;
  logic                 q1_entry_valid;
  logic [127:0]         q1_entry_hdr;
  logic                 q1_entry_rwd;
  logic [511:0]         q1_entry_line;
  logic                 q1_entry_ready;
  logic                 reasm_stall_request;
  logic                 reasm_memory_busy;
  logic                 reasm_busy;

  fdm_reasm #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_reasm (
    .clk            (reasm_clk),
    .rst            (lclk_rst),
    .stall          (stall_reasm),
    .a_starts_rwd   (a_starts_rwd),
    .b_valid        (b_valid),
    .b_write        (b_write),
    .b_starts_rwd   (b_starts_rwd),
    .ch0_write      (ch0_write),
    .ch0_lane       (ch0_lane),
    .ch0_count      (ch0_count),
    .ch1_write      (ch1_write),
    .ch1_lane       (ch1_lane),
    .ch1_count      (ch1_count),
    .quarter_write  (quarter_write),
    .quarter_new    (quarter_new),
    .quarter_rwd    (quarter_rwd),
    .quarter_lane   (quarter_lane),
    .q0_entry_valid (q0_entry_valid),
    .q0_entry_hdr   (q0_entry_hdr),
    .q0_entry_rwd   (q0_entry_rwd),
    .q0_entry_line  (q0_entry_line),
    .q0_entry_ready (q0_entry_ready),
    .q1_entry_valid (q1_entry_valid),
    .q1_entry_hdr   (q1_entry_hdr),
    .q1_entry_rwd   (q1_entry_rwd),
    .q1_entry_line  (q1_entry_line),
    .q1_entry_ready (q1_entry_ready),
    .stall_request  (reasm_stall_request),
    .memory_busy    (reasm_memory_busy),
    .busy           (reasm_busy)
  );

  // Egress
  logic                 egress_stall_request;
  logic                 egress_busy;

  fdm_egress u_egress (
    .clk              (egress_clk),
    .rst              (lclk_rst),
    .stall            (stall_egress),
    .io_beat_valid    (io_beat_valid),
    .io_beat_index    (beat_index),
    .io_beat_data     (beat_data),
    .req_write        (req_write),
    .req_lane         (req_lane),
    .req_count        (req_count),
    .rsp_write        (rsp_write),
    .rsp_lane         (rsp_lane),
    .rsp_count        (rsp_count),
    .data_hdr_write   (data_hdr_write),
    .data_hdr_lane    (data_hdr_lane),
    .quarter_write    (quarter_write),
    .quarter_new      (quarter_new),
    .quarter_rwd      (quarter_rwd),
    .quarter_lane     (quarter_lane),
    .io_valid         (io_valid),
    .io_first         (io_first),
    .io_last          (io_last),
    .io_data          (io_data),
    .io_ready         (io_ready),
    .cache_req_valid  (cache_req_valid),
    .cache_req_hdr    (cache_req_hdr),
    .cache_req_ready  (cache_req_ready),
    .cache_rsp_valid  (cache_rsp_valid),
    .cache_rsp_hdr    (cache_rsp_hdr),
    .cache_rsp_ready  (cache_rsp_ready),
    .cache_data_valid (cache_data_valid),
    .cache_data_first (cache_data_first),
    .cache_data_last  (cache_data_last),
    .cache_data_hdr   (cache_data_hdr),
    .cache_data       (cache_data),
    .cache_data_ready (cache_data_ready),
    .credit_h2d_req   (credit_h2d_req),
    .credit_h2d_rsp   (credit_h2d_rsp),
    .credit_h2d_data  (credit_h2d_data),
    .stall_request    (egress_stall_request),
    .busy             (egress_busy)
  );

  // Channel queues
  logic                 q0_wake;
  logic                 q0_flushing;
  logic                 q0_empty;
  logic                 q1_wake;
  logic                 q1_flushing;
  logic                 q1_empty;

  fdm_queue u_queue0 (
    .lclk        (lclk),
    .wclk        (qw0_clk),
    .lclk_rst    (lclk_rst),
    .scan_en     (scan_en),
    .entry_valid (q0_entry_valid),
    .entry_hdr   (q0_entry_hdr),
    .entry_rwd   (q0_entry_rwd),
    .entry_line  (q0_entry_line),
    .entry_ready (q0_entry_ready),
    .wake        (q0_wake),
    .flushing    (q0_flushing),
    .empty       (q0_empty),
    .freed_req   (q0_freed_req),
    .freed_rwd   (q0_freed_rwd),
    .drop_valid  (q0_drop_valid),
    .drop_req    (q0_drop_req),
    .drop_rwd    (q0_drop_rwd),
    .mclk        (mclk0),
    .mclk_rst    (mclk0_rst),
    .mc_valid    (mc0_valid),
    .mc_first    (mc0_first),
    .mc_last     (mc0_last),
    .mc_hdr      (mc0_hdr),
    .mc_data     (mc0_data),
    .mc_ready    (mc0_ready)
  );

  fdm_queue u_queue1 (
    .lclk        (lclk),
    .wclk        (qw1_clk),
    .lclk_rst    (lclk_rst),
    .scan_en     (scan_en),
    .entry_valid (q1_entry_valid),
    .entry_hdr   (q1_entry_hdr),
    .entry_rwd   (q1_entry_rwd),
    .entry_line  (q1_entry_line),
    .entry_ready (q1_entry_ready),
    .wake        (q1_wake),
    .flushing    (q1_flushing),
    .empty       (q1_empty),
    .freed_req   (q1_freed_req),
    .freed_rwd   (q1_freed_rwd),
    .drop_valid  (q1_drop_valid),
    .drop_req    (q1_drop_req),
    .drop_rwd    (q1_drop_rwd),
    .mclk        (mclk1),
    .mclk_rst    (mclk1_rst),
    .mc_valid    (mc1_valid),
    .mc_first    (mc1_first),
    .mc_last     (mc1_last),
    .mc_hdr      (mc1_hdr),
    .mc_data     (mc1_data),
    .mc_ready    (mc1_ready)
  );

  // Registers
  logic                 reg_req;
  logic [4:0]           reg_addr;
  logic                 reg_write;
  logic [1:0]           reg_wdata;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic                 reg_error;

  fdm_regs u_regs (
    .fclk          (fclk),
    .fclk_rst      (fclk_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .lclk_rst      (lclk_rst),
    .mclk0_rst     (mclk0_rst),
    .mclk1_rst     (mclk1_rst),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  fdm_reg_bank u_reg_bank (
    .lclk            (lclk),
    .lclk_rst        (lclk_rst),
    .count_flit      (event_flit),
    .count_idle_flit (event_idle),
    .count_io_flit   (event_io),
    .count_cm_flit   (event_cm),
    .count_bad_flit  (event_bad),
    .count_h2d_req   (count_h2d_req),
    .count_h2d_rsp   (count_h2d_rsp),
    .count_h2d_data  ({2'b00, count_h2d_data}),
    .count_m2s_req   (count_m2s_req),
    .count_m2s_rwd   ({2'b00, count_m2s_rwd}),
    .count_malformed (count_malformed),
    .count_stall     (event_stall),
    .drop0_valid     (q0_drop_valid),
    .drop0_req       (q0_drop_req),
    .drop0_rwd       (q0_drop_rwd),
    .drop1_valid     (q1_drop_valid),
    .drop1_req       (q1_drop_req),
    .drop1_rwd       (q1_drop_rwd),
    .queue0_empty    (q0_empty),
    .queue1_empty    (q1_empty),
    .queue0_flushing (q0_flushing),
    .queue1_flushing (q1_flushing),
    .mem_busy        (a_memory || b_memory || reasm_memory_busy),
    .interleave      (interleave),
    .reg_req         (reg_req),
    .reg_addr        (reg_addr),
    .reg_write       (reg_write),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  // Stall and region enables. Each enable is an OR of flop outputs: the
  // synchronized reset, the enable flops, the region's busy flags and the
  // valid flags that feed it.
  assign stall_request = reasm_stall_request || egress_stall_request;

  // The enable flops take the reset only on the edge at which it acts, and
  // at power-up every other term may start at 0. lclk_rst is high in the
  // cycle before that edge, so it opens each gate in time for the reset.
  assign decode_enable = lclk_rst || wake_decode || b_valid || cm_valid;
  assign reasm_enable = lclk_rst || wake_reset || reasm_busy || b_feeds_reasm;
  assign qw0_enable = lclk_rst || wake_reset || q0_entry_valid || q0_wake;
  assign qw1_enable = lclk_rst || wake_reset || q1_entry_valid || q1_wake;
  assign egress_enable = lclk_rst || wake_egress || egress_busy || io_beat_valid || b_feeds_egress;

  // Checks: every region is clocked, and every port that takes or offers a
  // transfer is quiet, while its domain's synchronized reset is high.
  regions_open_in_reset: assert property (@(posedge lclk)
    lclk_rst |-> decode_enable && reasm_enable && qw0_enable && qw1_enable && egress_enable);
  lclk_ports_quiet_in_reset: assert property (@(posedge lclk)
    lclk_rst |-> !link_rx_ready && !io_valid && !cache_req_valid && !cache_rsp_valid && !cache_data_valid);
  mc0_quiet_in_reset: assert property (@(posedge mclk0) mclk0_rst |-> !mc0_valid);
  mc1_quiet_in_reset: assert property (@(posedge mclk1) mclk1_rst |-> !mc1_valid);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
