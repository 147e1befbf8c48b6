`timescale 1ns/1ps

// The testbench from a power-up in which both queue read sides show a transfer
module pawpaw_fdm_read_gate_tb;

  pawpaw_fdm_tb bench ();

  // Held headers
  // The link partner never sends serials ffffffff and fffffffe, so the
  // scoreboard reports either header as not pending if a port offers it.
  localparam logic [127:0] HEADER0 = 128'h0000_0000_0000_0000_FFFF_FFFF_0000_0004;
  localparam logic [127:0] HEADER1 = 128'h0000_0000_0000_0040_FFFF_FFFE_0000_0004;

  // Bank 0 holds a Req that is shown and not yet taken. Every other register
  // starts at 0, so the read pointer equals the write pointer seen and the
  // root gate has no entry to open for.
  `define READ_SIDE_FORCE(SIDE, HEADER) \
    force SIDE.shown = 1'b1; \
    force SIDE.ready_seen = 1'b0; \
    force SIDE.bank_valid = 2'b01; \
    force SIDE.head = 1'b0; \
    force SIDE.mid_rwd = 1'b0; \
    force SIDE.bank0_first = 1'b1; \
    force SIDE.bank0_last = 1'b1; \
    force SIDE.bank0_rwd = 1'b0; \
    force SIDE.bank0_hdr = HEADER;

  `define READ_SIDE_RELEASE(SIDE) \
    release SIDE.shown; \
    release SIDE.ready_seen; \
    release SIDE.bank_valid; \
    release SIDE.head; \
    release SIDE.mid_rwd; \
    release SIDE.bank0_first; \
    release SIDE.bank0_last; \
    release SIDE.bank0_rwd; \
    release SIDE.bank0_hdr;

  // The forces end before the first clock edge, which comes at 0.1 ns or
  // later. Each flop then keeps the planted value until its clock loads it.
  initial begin
    `READ_SIDE_FORCE(bench.dut.u_queue0.u_read, HEADER0)
    `READ_SIDE_FORCE(bench.dut.u_queue1.u_read, HEADER1)
    #0.05;
    `READ_SIDE_RELEASE(bench.dut.u_queue0.u_read)
    `READ_SIDE_RELEASE(bench.dut.u_queue1.u_read)
    #0.01;
    if (bench.dut.u_queue0.u_read.bank_valid !== 2'b01 || bench.dut.u_queue1.u_read.bank_valid !== 2'b01
        || bench.dut.u_queue0.u_read.bank0_hdr !== HEADER0 || bench.dut.u_queue1.u_read.bank0_hdr !== HEADER1)
      bench.fail("read gate bench: the start state was not planted");
  end

endmodule
