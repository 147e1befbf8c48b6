// Scan shift through every chain of the gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  // Margin past the longest chain, so each pattern is longer than every chain
  localparam int PATTERN_MARGIN = 64;

  // Ports
  logic        shift_clock = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // The design has no asynchronous reset, so the reset pins reach only flop D
  // inputs and clock gate enables, which scan_en overrides. They are held
  // inactive, as for the capture that follows a shift.
  logic resets_n = 1'b1;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  pawpaw_fdm dut (
    .lclk              (shift_clock),
    .mclk0             (shift_clock),
    .mclk1             (shift_clock),
    .fclk              (shift_clock),
    .lclk_rst_n        (resets_n),
    .mclk0_rst_n       (resets_n),
    .mclk1_rst_n       (resets_n),
    .fclk_rst_n        (resets_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .link_rx_valid     (1'b0),
    .link_rx_first     (1'b0),
    .link_rx_data      ('0),
    .link_rx_ready     (),
    .link_crd_h2d_req  (),
    .link_crd_h2d_rsp  (),
    .link_crd_h2d_data (),
    .link_crd_m2s_req  (),
    .link_crd_m2s_rwd  (),
    .io_valid          (),
    .io_ready          (1'b0),
    .io_first          (),
    .io_last           (),
    .io_data           (),
    .cache_req_valid   (),
    .cache_req_ready   (1'b0),
    .cache_req_hdr     (),
    .cache_rsp_valid   (),
    .cache_rsp_ready   (1'b0),
    .cache_rsp_hdr     (),
    .cache_data_valid  (),
    .cache_data_ready  (1'b0),
    .cache_data_first  (),
    .cache_data_last   (),
    .cache_data_hdr    (),
    .cache_data        (),
    .mc0_valid         (),
    .mc0_ready         (1'b0),
    .mc0_first         (),
    .mc0_last          (),
    .mc0_hdr           (),
    .mc0_data          (),
    .mc1_valid         (),
    .mc1_ready         (1'b0),
    .mc1_first         (),
    .mc1_last          (),
    .mc1_hdr           (),
    .mc1_data          (),
    .ahb_hsel          (1'b0),
    .ahb_haddr         ('0),
    .ahb_htrans        ('0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         ('0),
    .ahb_hwdata        ('0),
    .ahb_hready        (1'b1),
    .ahb_hrdata        (),
    .ahb_hreadyout     (),
    .ahb_hresp         ()
  );

  // Patterns
  // Each chain gets its own PRBS-23 sequence. The second pattern is the
  // complement of the first, so every flop must pass both values in every slot.
  int pattern_length;
  bit pattern [CHAINS][];

  function automatic bit stream_bit(int chain, int cycle);
    if (cycle < pattern_length) return pattern[chain][cycle];
    if (cycle < 2 * pattern_length) return !pattern[chain][cycle - pattern_length];
    return 1'b0;
  endfunction

  // Results
  int mismatches [CHAINS][2];
  int unknowns [CHAINS];
  int first_bad [CHAINS];
  int checked [CHAINS];

  initial begin
    int longest;
    int cycles;
    int report;
    string report_path;
    string netlist_name;
    string written;
    bit [22:0] lfsr;
    int failed;

    if (!$value$plusargs("report=%s", report_path)) report_path = "scan.rpt";
    if (!$value$plusargs("netlist=%s", netlist_name)) netlist_name = "?";
    if (!$value$plusargs("written=%s", written)) written = "?";

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_cycles(chain) > longest) longest = chain_cycles(chain);
      first_bad[chain] = -1;
    end
    pattern_length = longest + PATTERN_MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_length];
      lfsr = 23'h5a5a5 + 23'(chain) * 23'h13579;
      for (int cycle = 0; cycle < pattern_length; cycle++) begin
        lfsr = {lfsr[21:0], lfsr[22] ^ lfsr[17]};
        pattern[chain][cycle] = lfsr[0];
      end
    end
    cycles = 2 * pattern_length + longest;

    // Shift
    // Inputs change and outputs are sampled a quarter period after each rising
    // edge, clear of both edges of every clock.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge shift_clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shifted;
        bit expected;
        shifted = cycle - chain_cycles(chain);
        if (chain_cycles(chain) < 0 || shifted < 0 || shifted >= 2 * pattern_length) continue;
        expected = stream_bit(chain, shifted) ^ chain_inverted(chain)[0];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
          if (first_bad[chain] < 0) first_bad[chain] = shifted;
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain][shifted / pattern_length]++;
          if (first_bad[chain] < 0) first_bad[chain] = shifted;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
    end

    // Report
    report = $fopen(report_path, "w");
    if (report == 0) $fatal(1, "cannot write %s", report_path);
    $fdisplay(report, "Scan shift on %s, written %s", netlist_name, written);
    $fdisplay(report, "scan_en 1, every clock at %0.1f ns, resets held inactive, %0d bits a pattern, two patterns",
              PERIOD, pattern_length);
    $fdisplay(report, "");
    $fdisplay(report, "%-6s %-6s %-7s %-7s %-9s %s", "chain", "clock", "length", "cycles", "polarity", "result");
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;
      string note;
      string polarity;
      note = chain_note(chain);
      polarity = chain_inverted(chain) != 0 ? "inverted" : "true";
      if (chain_cycles(chain) < 0) begin
        result = $sformatf("FAIL length unknown: %s", note);
      end else if (mismatches[chain][0] + mismatches[chain][1] + unknowns[chain] > 0) begin
        result = $sformatf("FAIL %0d and %0d mismatches in the two patterns, %0d unknown, first at bit %0d",
                           mismatches[chain][0], mismatches[chain][1], unknowns[chain], first_bad[chain]);
        if (note != "") result = {result, ", ", note};
      end else if (checked[chain] != 2 * pattern_length) begin
        result = $sformatf("FAIL %0d bits checked", checked[chain]);
      end else if (note != "") begin
        result = {"FAIL ", note};
      end else begin
        result = "pass";
      end
      if (result != "pass") failed++;
      $fdisplay(report, "%-6s %-6s %-7s %-7s %-9s %s", $sformatf("%0d", chain), chain_clock(chain),
                $sformatf("%0d", chain_flops(chain)), $sformatf("%0d", chain_cycles(chain)), polarity, result);
      $display("scan_out[%0d]: %s", chain, result);
    end
    $fdisplay(report, "");
    $fdisplay(report, "%0d of %0d chains pass", CHAINS - failed, CHAINS);
    $fclose(report);

    if (failed > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
