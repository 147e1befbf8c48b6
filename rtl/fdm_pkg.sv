package fdm_pkg;

  // Slot size
  localparam int SLOT_BITS = 128;

  // Flit header type, slot 0 bits [1:0]
  localparam logic [1:0] FLIT_IDLE = 2'd0;
  localparam logic [1:0] FLIT_IO = 2'd1;
  localparam logic [1:0] FLIT_CACHE_MEM = 2'd2;

  // Message format field, bits [3:0] of a slot that starts a message
  localparam logic [3:0] FMT_EMPTY = 4'h0;
  localparam logic [3:0] FMT_H2D_REQ = 4'h1;
  localparam logic [3:0] FMT_H2D_RSP = 4'h2;
  localparam logic [3:0] FMT_H2D_DATA = 4'h3;
  localparam logic [3:0] FMT_M2S_REQ = 4'h4;
  localparam logic [3:0] FMT_M2S_RWD = 4'h5;

  // Address field of an M2S header: byte address in bits [127:64]
  localparam int ADDR_LSB = 64;

  // Interleave select codes
  localparam logic [1:0] ILV_BIT6 = 2'd0;
  localparam logic [1:0] ILV_BIT8 = 2'd1;
  localparam logic [1:0] ILV_BIT12 = 2'd2;

  // Queue sizes, per channel
  localparam int QUEUE_ENTRIES = 64;

  // Initial credit grants, per class
  localparam int CRD_H2D_REQ = 8;
  localparam int CRD_H2D_RSP = 8;
  localparam int CRD_H2D_DATA = 6;
  localparam int CRD_M2S_REQ = 40;
  localparam int CRD_M2S_RWD = 24;

endpackage
