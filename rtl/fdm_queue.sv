// Channel queue: 64 headers and 64 lines, written on lclk and read on mclk.
// The write side stages each entry beside the macros and commits it with a
// Gray write pointer; the read side streams entries to the memory controller
// through an output skid. A reset of either side flushes the queue as a unit
// by a four-phase handshake between the two sides.
module fdm_queue (
  // lclk side
  input  logic         lclk,
  input  logic         wclk,
  input  logic         lclk_rst,
  input  logic         scan_en,

  // Entry stream, on wclk
  input  logic         entry_valid,
  input  logic [127:0] entry_hdr,
  input  logic         entry_rwd,
  input  logic [511:0] entry_line,
  output logic         entry_ready,

  // Status and credit return, on lclk
  output logic         wake,
  output logic         flushing,
  output logic         empty,
  output logic [1:0]   freed_req,
  output logic [1:0]   freed_rwd,
  output logic         drop_valid,
  output logic [6:0]   drop_req,
  output logic [6:0]   drop_rwd,
  output logic [6:0]   drop_count,

  // Memory controller, on mclk
  input  logic         mclk,
  input  logic         mclk_rst,
  output logic         mc_valid,
  output logic         mc_first,
  output logic         mc_last,
  output logic [127:0] mc_hdr,
  output logic [255:0] mc_data,
  input  logic         mc_ready
);

  // Crossing signals
  logic [6:0]   write_gray;
  logic [6:0]   read_gray;
  logic         write_flush_req;
  logic         write_flush_zeroed;
  logic         write_flush_ack;
  logic         read_flush_req;
  logic         read_flush_zeroed;
  logic         read_flush_ack;

  // Macro ports
  logic         hdr_wen;
  logic [5:0]   hdr_waddr;
  logic [127:0] hdr_wdata;
  logic         data_wen;
  logic [6:0]   data_waddr;
  logic [255:0] data_wdata;
  logic         hdr_ren;
  logic [5:0]   hdr_raddr;
  logic [127:0] hdr_rdata;
  logic         data_ren;
  logic [6:0]   data_raddr;
  logic [255:0] data_rdata;

  fdm_queue_write u_write (
    .lclk              (lclk),
    .wclk              (wclk),
    .lclk_rst          (lclk_rst),
    .entry_valid       (entry_valid),
    .entry_hdr         (entry_hdr),
    .entry_rwd         (entry_rwd),
    .entry_line        (entry_line),
    .entry_ready       (entry_ready),
    .wake              (wake),
    .flushing          (flushing),
    .empty             (empty),
    .freed_req         (freed_req),
    .freed_rwd         (freed_rwd),
    .drop_valid        (drop_valid),
    .drop_req          (drop_req),
    .drop_rwd          (drop_rwd),
    .drop_count        (drop_count),
    .write_gray        (write_gray),
    .read_gray         (read_gray),
    .flush_req         (write_flush_req),
    .flush_zeroed      (write_flush_zeroed),
    .flush_ack         (write_flush_ack),
    .peer_flush_req    (read_flush_req),
    .peer_flush_zeroed (read_flush_zeroed),
    .peer_flush_ack    (read_flush_ack),
    .hdr_wen           (hdr_wen),
    .hdr_waddr         (hdr_waddr),
    .hdr_wdata         (hdr_wdata),
    .data_wen          (data_wen),
    .data_waddr        (data_waddr),
    .data_wdata        (data_wdata)
  );

  fdm_queue_read u_read (
    .mclk              (mclk),
    .mclk_rst          (mclk_rst),
    .scan_en           (scan_en),
    .mc_valid          (mc_valid),
    .mc_first          (mc_first),
    .mc_last           (mc_last),
    .mc_hdr            (mc_hdr),
    .mc_data           (mc_data),
    .mc_ready          (mc_ready),
    .read_gray         (read_gray),
    .write_gray        (write_gray),
    .flush_req         (read_flush_req),
    .flush_zeroed      (read_flush_zeroed),
    .flush_ack         (read_flush_ack),
    .peer_flush_req    (write_flush_req),
    .peer_flush_zeroed (write_flush_zeroed),
    .peer_flush_ack    (write_flush_ack),
    .hdr_ren           (hdr_ren),
    .hdr_raddr         (hdr_raddr),
    .hdr_rdata         (hdr_rdata),
    .data_ren          (data_ren),
    .data_raddr        (data_raddr),
    .data_rdata        (data_rdata)
  );

  // Header macros, 64 bits each
  fdm_sram_64x64 u_hdr_sram_0 (
    .wclk  (wclk),
    .wen   (hdr_wen),
    .waddr (hdr_waddr),
    .wdata (hdr_wdata[63:0]),
    .rclk  (mclk),
    .ren   (hdr_ren),
    .raddr (hdr_raddr),
    .rdata (hdr_rdata[63:0])
  );

  fdm_sram_64x64 u_hdr_sram_1 (
    .wclk  (wclk),
    .wen   (hdr_wen),
    .waddr (hdr_waddr),
    .wdata (hdr_wdata[127:64]),
    .rclk  (mclk),
    .ren   (hdr_ren),
    .raddr (hdr_raddr),
    .rdata (hdr_rdata[127:64])
  );

  // Data macros, one 64-bit quarter of a row each
  fdm_sram_128x64 u_data_sram_0 (
    .wclk  (wclk),
    .wen   (data_wen),
    .waddr (data_waddr),
    .wdata (data_wdata[63:0]),
    .rclk  (mclk),
    .ren   (data_ren),
    .raddr (data_raddr),
    .rdata (data_rdata[63:0])
  );

  fdm_sram_128x64 u_data_sram_1 (
    .wclk  (wclk),
    .wen   (data_wen),
    .waddr (data_waddr),
    .wdata (data_wdata[127:64]),
    .rclk  (mclk),
    .ren   (data_ren),
    .raddr (data_raddr),
    .rdata (data_rdata[127:64])
  );

  fdm_sram_128x64 u_data_sram_2 (
    .wclk  (wclk),
    .wen   (data_wen),
    .waddr (data_waddr),
    .wdata (data_wdata[191:128]),
    .rclk  (mclk),
    .ren   (data_ren),
    .raddr (data_raddr),
    .rdata (data_rdata[191:128])
  );

  fdm_sram_128x64 u_data_sram_3 (
    .wclk  (wclk),
    .wen   (data_wen),
    .waddr (data_waddr),
    .wdata (data_wdata[255:192]),
    .rclk  (mclk),
    .ren   (data_ren),
    .raddr (data_raddr),
    .rdata (data_rdata[255:192])
  );

endmodule
