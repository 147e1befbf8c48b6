`timescale 1ns/1ps

// Unknown-value check of the control outputs after reset
module pawpaw_fdm_xcheck;

  // Clock periods and first rising edges
  localparam realtime LCLK_PERIOD = 1.0;
  localparam realtime MCLK_PERIOD = 1.25;
  localparam realtime FCLK_PERIOD = 2.5;
  localparam realtime LCLK_START = 1.0;
  localparam realtime MCLK0_START = 1.3;
  localparam realtime MCLK1_START = 1.7;
  localparam realtime FCLK_START = 1.45;

  // Reset sequence, in cycles of each domain's own clock. The resets, too,
  // are unknown for the first cycles. Every reset is then held low for twice
  // the minimum: the first half with the other inputs still unknown, the
  // second half with them idle.
  localparam int UNKNOWN_CYCLES = 2;
  localparam int RESET_CYCLES = 16;

  // Run length
  localparam int CHECK_CYCLES = 300;
  localparam int FLIT_COUNT = 4;
  localparam int WAIT_LIMIT = 200;

  // Registers and AHB transfer types
  localparam logic [11:0] REG_FLITS = 12'h020;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Ports. Every input starts unknown.
  logic lclk;
  logic lclk_rst_n;
  logic mclk0;
  logic mclk0_rst_n;
  logic mclk1;
  logic mclk1_rst_n;
  logic fclk;
  logic fclk_rst_n;

  logic link_rx_valid;
  logic link_rx_first;
  logic [511:0] link_rx_data;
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
  logic io_ready;
  wire cache_req_valid;
  wire [127:0] cache_req_hdr;
  logic cache_req_ready;
  wire cache_rsp_valid;
  wire [127:0] cache_rsp_hdr;
  logic cache_rsp_ready;
  wire cache_data_valid;
  wire cache_data_first;
  wire cache_data_last;
  wire [127:0] cache_data_hdr;
  wire [255:0] cache_data;
  logic cache_data_ready;

  wire mc0_valid;
  wire mc0_first;
  wire mc0_last;
  wire [127:0] mc0_hdr;
  wire [255:0] mc0_data;
  logic mc0_ready;
  wire mc1_valid;
  wire mc1_first;
  wire mc1_last;
  wire [127:0] mc1_hdr;
  wire [255:0] mc1_data;
  logic mc1_ready;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  pawpaw_fdm dut (.*);

  // Clocks
  task automatic run_clock(ref logic clk, input realtime start, input realtime period);
    #(start - period / 2);
    clk = 1'b0;
    forever begin
      #(period / 2) clk = 1'b1;
      #(period / 2) clk = 1'b0;
    end
  endtask

  initial run_clock(lclk, LCLK_START, LCLK_PERIOD);
  initial run_clock(mclk0, MCLK0_START, MCLK_PERIOD);
  initial run_clock(mclk1, MCLK1_START, MCLK_PERIOD);
  initial run_clock(fclk, FCLK_START, FCLK_PERIOD);

  // Resets and idle inputs
  // Each domain asserts, drives and releases at a quarter period after its
  // own rising edge, and its outputs are checked from the first edge after
  // the release on.
  bit lclk_checked;
  bit mclk0_checked;
  bit mclk1_checked;
  bit fclk_checked;

  initial begin
    repeat (UNKNOWN_CYCLES) @(posedge lclk);
    #(LCLK_PERIOD / 4) lclk_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge lclk);
    #(LCLK_PERIOD / 4);
    link_rx_valid = 1'b0;
    link_rx_first = 1'b0;
    link_rx_data = '0;
    io_ready = 1'b1;
    cache_req_ready = 1'b1;
    cache_rsp_ready = 1'b1;
    cache_data_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (RESET_CYCLES) @(posedge lclk);
    #(LCLK_PERIOD / 4) lclk_rst_n = 1'b1;
    @(posedge lclk);
    lclk_checked = 1'b1;
  end

  initial begin
    repeat (UNKNOWN_CYCLES) @(posedge mclk0);
    #(MCLK_PERIOD / 4) mclk0_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge mclk0);
    #(MCLK_PERIOD / 4) mc0_ready = 1'b1;
    repeat (RESET_CYCLES) @(posedge mclk0);
    #(MCLK_PERIOD / 4) mclk0_rst_n = 1'b1;
    @(posedge mclk0);
    mclk0_checked = 1'b1;
  end

  initial begin
    repeat (UNKNOWN_CYCLES) @(posedge mclk1);
    #(MCLK_PERIOD / 4) mclk1_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge mclk1);
    #(MCLK_PERIOD / 4) mc1_ready = 1'b1;
    repeat (RESET_CYCLES) @(posedge mclk1);
    #(MCLK_PERIOD / 4) mclk1_rst_n = 1'b1;
    @(posedge mclk1);
    mclk1_checked = 1'b1;
  end

  initial begin
    repeat (UNKNOWN_CYCLES) @(posedge fclk);
    #(FCLK_PERIOD / 4) fclk_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge fclk);
    #(FCLK_PERIOD / 4);
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    repeat (RESET_CYCLES) @(posedge fclk);
    #(FCLK_PERIOD / 4) fclk_rst_n = 1'b1;
    @(posedge fclk);
    fclk_checked = 1'b1;
  end

  // Unknown-value checks
  // The first unknown sample of each output is an error of its own, and the
  // rest are counted for the summary.
  int unknown_samples[string];
  string first_unknown[string];
  int failures;

  function automatic void check(string name, logic [511:0] value, string clock, int cycle);
    string where;

    if ($isunknown(value)) begin
      failures++;
      if (unknown_samples.exists(name)) begin
        unknown_samples[name]++;
      end else begin
        where = $sformatf("at %0t, %s cycle %0d after reset release", $realtime, clock, cycle);
        unknown_samples[name] = 1;
        first_unknown[name] = where;
        $error("XCHECK: %s is unknown %s", name, where);
      end
    end
  endfunction

  // Samplers, a quarter period before each rising edge
  int lclk_cycles;
  int mclk0_cycles;
  int mclk1_cycles;
  int fclk_cycles;

  always @(posedge lclk) begin
    #(LCLK_PERIOD * 3 / 4);
    if (lclk_checked) begin
      lclk_cycles++;
      check("link_rx_ready", link_rx_ready, "lclk", lclk_cycles);
      check("link_crd_h2d_req", link_crd_h2d_req, "lclk", lclk_cycles);
      check("link_crd_h2d_rsp", link_crd_h2d_rsp, "lclk", lclk_cycles);
      check("link_crd_h2d_data", link_crd_h2d_data, "lclk", lclk_cycles);
      check("link_crd_m2s_req", link_crd_m2s_req, "lclk", lclk_cycles);
      check("link_crd_m2s_rwd", link_crd_m2s_rwd, "lclk", lclk_cycles);
      check("io_valid", io_valid, "lclk", lclk_cycles);
      check("cache_req_valid", cache_req_valid, "lclk", lclk_cycles);
      check("cache_rsp_valid", cache_rsp_valid, "lclk", lclk_cycles);
      check("cache_data_valid", cache_data_valid, "lclk", lclk_cycles);
      if (io_valid === 1'b1) begin
        check("io_first", io_first, "lclk", lclk_cycles);
        check("io_last", io_last, "lclk", lclk_cycles);
        check("io_data", io_data, "lclk", lclk_cycles);
      end
      if (cache_req_valid === 1'b1) begin
        check("cache_req_hdr", cache_req_hdr, "lclk", lclk_cycles);
      end
      if (cache_rsp_valid === 1'b1) begin
        check("cache_rsp_hdr", cache_rsp_hdr, "lclk", lclk_cycles);
      end
      if (cache_data_valid === 1'b1) begin
        check("cache_data_first", cache_data_first, "lclk", lclk_cycles);
        check("cache_data_last", cache_data_last, "lclk", lclk_cycles);
        check("cache_data_hdr", cache_data_hdr, "lclk", lclk_cycles);
        check("cache_data", cache_data, "lclk", lclk_cycles);
      end
    end
  end

  always @(posedge mclk0) begin
    #(MCLK_PERIOD * 3 / 4);
    if (mclk0_checked) begin
      mclk0_cycles++;
      check("mc0_valid", mc0_valid, "mclk0", mclk0_cycles);
      if (mc0_valid === 1'b1) begin
        check("mc0_first", mc0_first, "mclk0", mclk0_cycles);
        check("mc0_last", mc0_last, "mclk0", mclk0_cycles);
        check("mc0_hdr", mc0_hdr, "mclk0", mclk0_cycles);
        check("mc0_data", mc0_data, "mclk0", mclk0_cycles);
      end
    end
  end

  always @(posedge mclk1) begin
    #(MCLK_PERIOD * 3 / 4);
    if (mclk1_checked) begin
      mclk1_cycles++;
      check("mc1_valid", mc1_valid, "mclk1", mclk1_cycles);
      if (mc1_valid === 1'b1) begin
        check("mc1_first", mc1_first, "mclk1", mclk1_cycles);
        check("mc1_last", mc1_last, "mclk1", mclk1_cycles);
        check("mc1_hdr", mc1_hdr, "mclk1", mclk1_cycles);
        check("mc1_data", mc1_data, "mclk1", mclk1_cycles);
      end
    end
  end

  // scan_out is left out. Once the chains are stitched it shows the last flop
  // of each chain, often a data register without reset, and it means nothing
  // in functional mode.
  always @(posedge fclk) begin
    #(FCLK_PERIOD * 3 / 4);
    if (fclk_checked) begin
      fclk_cycles++;
      check("ahb_hreadyout", ahb_hreadyout, "fclk", fclk_cycles);
      check("ahb_hresp", ahb_hresp, "fclk", fclk_cycles);
    end
  end

`ifdef XCHECK_NETLIST
  // Flush handshake state on the netlist
  // The state register of each flush handshake has no reset. During a reset,
  // with the other side's acknowledge low, it reaches its request within
  // three edges from any value, but in a four-state netlist every gate of
  // that step keeps the unknown, and the queue pointers are never zeroed.
  // The state flops therefore get a known value halfway through the second
  // half of their domain's reset, once the reset and the other side's flags
  // are known. Every other flop starts unknown. Start N (0 to 63) gives the
  // state N % 8 to the write side of queue 0 and the read side of queue 1,
  // and N / 8 to the other two, so the 64 starts try every pair of states in
  // each queue.
  int handshake_start = -1;
  int seeded_flops;

  initial begin
    if (!$value$plusargs("handshake_start=%d", handshake_start) || handshake_start < 0 || handshake_start > 63) begin
      $error("XCHECK FAIL: a netlist run needs +handshake_start=N with N from 0 to 63");
      $finish;
    end
    $display("XCHECK: handshake start %0d: queue 0 write %0d read %0d, queue 1 write %0d read %0d",
             handshake_start, handshake_state(0, 0), handshake_state(0, 1), handshake_state(1, 0), handshake_state(1, 1));
  end

  function automatic int handshake_state(int queue, int side);
    return (queue == side) ? handshake_start % 8 : handshake_start / 8;
  endfunction

  function automatic logic handshake_bit(int queue, int side, int position);
    return handshake_state(queue, side) >> position & 1;
  endfunction

  // The kit's scan flop model stores int_fwire_d, the complement of the
  // register's value, on the rising clock edge. The force is held over
  // exactly one edge of the flop's own clock.
  `define HANDSHAKE_FLOP(FLOP, QUEUE, SIDE, BIT) \
    initial begin \
      repeat (UNKNOWN_CYCLES + RESET_CYCLES * 3 / 2) @(posedge dut.FLOP .CLK); \
      #0.1; \
      force dut.FLOP .int_fwire_d = !handshake_bit(QUEUE, SIDE, BIT); \
      @(posedge dut.FLOP .CLK); \
      #0.1; \
      release dut.FLOP .int_fwire_d; \
      seeded_flops++; \
    end

  `include "handshake_flops.svh"
`endif

  // Traffic
  task automatic give_up(string text);
    $error("XCHECK FAIL: %s", text);
    $finish;
  endtask

  // Idle flits are all zero: flit type 0 in slot 0
  task automatic send_idle_flits(int count);
    bit taken;
    int waited;

    @(posedge lclk);
    #(LCLK_PERIOD / 4);
    for (int beat = 0; beat < 4 * count; beat++) begin
      link_rx_valid = 1'b1;
      link_rx_first = beat % 4 == 0;
      link_rx_data = '0;
      waited = 0;
      do begin
        #(LCLK_PERIOD / 2);
        taken = link_rx_ready === 1'b1;
        @(posedge lclk);
        #(LCLK_PERIOD / 4);
        waited++;
        if (waited > WAIT_LIMIT) begin
          give_up($sformatf("link_rx_ready stayed low for %0d cycles", WAIT_LIMIT));
        end
      end while (!taken);
    end
    link_rx_valid = 1'b0;
    link_rx_first = 1'b0;
  endtask

  // One read. The data phase ends at the first edge with hreadyout high,
  // where hrdata must be known if the answer is OKAY.
  task automatic read_register(logic [11:0] address, string name, output logic [31:0] value);
    int waited;

    @(posedge fclk);
    #(FCLK_PERIOD / 4);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge fclk);
    #(FCLK_PERIOD / 4);
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;

    waited = 0;
    forever begin
      #(FCLK_PERIOD / 2);
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      @(posedge fclk);
      #(FCLK_PERIOD / 4);
      waited++;
      if (waited > WAIT_LIMIT) begin
        give_up($sformatf("the read of %s had no answer in %0d fclk cycles", name, WAIT_LIMIT));
      end
    end

    if (ahb_hresp !== 1'b0) begin
      give_up($sformatf("the read of %s was answered with hresp %b", name, ahb_hresp));
    end
    value = ahb_hrdata;
    check("ahb_hrdata", value, "fclk", fclk_cycles);
    $display("XCHECK: %s reads 0x%h after %0d wait states", name, value, waited);
  endtask

  // Sequence
  initial begin
    logic [31:0] flits;

    $timeformat(-9, 3, " ns", 0);
    wait (lclk_checked && mclk0_checked && mclk1_checked && fclk_checked);
    repeat (CHECK_CYCLES) @(posedge fclk);

    send_idle_flits(FLIT_COUNT);
    repeat (20) @(posedge lclk);
    read_register(REG_FLITS, "FLITS", flits);
    if (flits !== FLIT_COUNT) begin
      $error("XCHECK: FLITS reads %0d, but %0d idle flits were sent", flits, FLIT_COUNT);
      failures++;
    end
    repeat (20) @(posedge fclk);

`ifdef XCHECK_NETLIST
    if (seeded_flops != HANDSHAKE_FLOPS) begin
      $error("XCHECK: %0d of %0d handshake state flops were given their start", seeded_flops, HANDSHAKE_FLOPS);
      failures++;
    end
`endif

    if (failures > 0) begin
      foreach (unknown_samples[name]) begin
        $display("XCHECK: %s unknown in %0d samples, first %s", name, unknown_samples[name], first_unknown[name]);
      end
      $error("XCHECK FAIL: %0d failed samples", failures);
    end else begin
      $display("XCHECK PASS: no unknown control output in %0d lclk, %0d mclk0, %0d mclk1 and %0d fclk cycles after reset release",
               lclk_cycles, mclk0_cycles, mclk1_cycles, fclk_cycles);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20us);
    give_up("watchdog at 20 us");
  end

endmodule
