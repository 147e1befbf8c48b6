// AHB-Lite register slave on fclk. The fclk registers answer at once; an
// lclk register is reached by a held request and acknowledge, with an
// ERROR answer when lclk is in reset or silent for 64 cycles.
module fdm_regs (
  input  logic        fclk,
  input  logic        fclk_rst,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Synchronized resets of the other domains, as levels
  input  logic        lclk_rst,
  input  logic        mclk0_rst,
  input  logic        mclk1_rst,

  // Request to lclk, held until acknowledged
  output logic        reg_req,
  output logic [4:0]  reg_addr,
  output logic        reg_write,
  output logic [1:0]  reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // Reset flags of the other domains
  logic lclk_in_reset;
  logic mclk0_in_reset;
  logic mclk1_in_reset;

  fdm_sync #(.WIDTH(3)) u_reset_flags (
    .clk (fclk),
    .d   ({mclk1_rst, mclk0_rst, lclk_rst}),
    .q   ({mclk1_in_reset, mclk0_in_reset, lclk_in_reset})
  );

  // Acknowledge from lclk
  logic ack_seen;

  fdm_sync #(.WIDTH(1)) u_ack_sync (
    .clk (fclk),
    .d   (reg_ack),
    .q   (ack_seen)
  );

  // Address phase decode
  logic       take;
  logic       legal;
  logic       fclk_register;
  logic       lclk_register;
  logic       lclk_blocked;
  logic       orphan;

  logic [4:0] word;
  logic       low_page;

  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign legal = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
  assign word = ahb_haddr[6:2];
  assign low_page = ahb_haddr[11:7] == 5'd0;
  assign fclk_register = low_page && (word <= 5'h02);
  assign lclk_register = low_page && ((word == 5'h04) || (word == 5'h05) || ((word >= 5'h08) && (word <= 5'h14)));
  assign lclk_blocked = lclk_in_reset || orphan;

  // Data phase state. ok and waiting are control state with a reset. The
  // error pair has none, so that it can answer a transfer taken during
  // reset or cut off by it.
  logic       ok;
  logic       waiting;
  logic       error_first;
  logic       error_second;
  logic       cut;
  logic       write;
  logic [4:0] address;
  logic       started;
  logic [5:0] wait_count;
  logic       timeout;
  logic       done;

  assign cut = fclk_rst && (ok || waiting);
  assign done = waiting && started && reg_req && ack_seen && !orphan;
  assign timeout = waiting && (wait_count == 6'd63) && !done;

  always_ff @(posedge fclk) begin
    if (fclk_rst) begin
      ok <= 1'b0;
      waiting <= 1'b0;
    end else begin
      ok <= (take && legal && fclk_register) || (done && !reg_error);
      waiting <= (take && legal && lclk_register && !lclk_blocked) || (waiting && !done && !timeout);
    end
  end

  always_ff @(posedge fclk) begin
    error_first <= (take && (fclk_rst || !legal || !(fclk_register || lclk_register) || (lclk_register && lclk_blocked)))
                || (!fclk_rst && ((done && reg_error) || timeout));
    error_second <= error_first || cut;
  end

  always_ff @(posedge fclk) begin
    if (take) begin
      write <= ahb_hwrite;
      address <= word;
    end
  end

  assign ahb_hreadyout = !(error_first || waiting || cut);
  assign ahb_hresp = error_first || error_second || cut;

  // Request to lclk. It is raised once the previous handshake has ended and
  // then stays up until acknowledged, even past a timeout, so that lclk
  // never acts on a request that fclk has withdrawn.
  logic raise;

  assign raise = waiting && !started && !reg_req && !ack_seen && !orphan;

  always_ff @(posedge fclk) begin
    if (fclk_rst) begin
      reg_req <= 1'b0;
      started <= 1'b0;
      orphan <= 1'b0;
      wait_count <= '0;
    end else begin
      reg_req <= raise || (reg_req && !ack_seen);
      started <= (started || raise) && waiting && !done && !timeout;
      orphan <= (timeout && (started || reg_req || ack_seen)) || (orphan && (reg_req || ack_seen));
      wait_count <= waiting ? wait_count + 6'd1 : 6'd0;
    end
  end

  always_ff @(posedge fclk) begin
    if (raise) begin
      reg_addr <= address;
      reg_write <= write;
      reg_wdata <= ahb_hwdata[1:0];
    end
  end

  // lclk read data, taken with the acknowledge
  logic [31:0] lclk_data;

  always_ff @(posedge fclk) begin
    if (done) begin
      lclk_data <= reg_rdata;
    end
  end

  // fclk registers
  logic [31:0] scratch;

  always_ff @(posedge fclk) begin
    if (fclk_rst) begin
      scratch <= '0;
    end else if (ok && write && (address == 5'h01)) begin
      scratch <= ahb_hwdata;
    end
  end

  always_comb begin
    ahb_hrdata = 32'd0;
    if (ok && !fclk_rst && !write) begin
      case (address)
        5'h00: ahb_hrdata = 32'h5046_444D;
        5'h01: ahb_hrdata = scratch;
        5'h02: ahb_hrdata = {29'd0, mclk1_in_reset, mclk0_in_reset, lclk_in_reset};
        default: ahb_hrdata = lclk_data;
      endcase
    end
  end

endmodule
