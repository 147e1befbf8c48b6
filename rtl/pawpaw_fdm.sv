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

endmodule
