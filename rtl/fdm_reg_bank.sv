// lclk registers and counters, served to the fclk slave by handshake
module fdm_reg_bank (
  input  logic        lclk,
  input  logic        lclk_rst,

  // Events in this cycle
  input  logic        count_flit,
  input  logic        count_idle_flit,
  input  logic        count_io_flit,
  input  logic        count_cm_flit,
  input  logic        count_bad_flit,
  input  logic [2:0]  count_h2d_req,
  input  logic [2:0]  count_h2d_rsp,
  input  logic [2:0]  count_h2d_data,
  input  logic [2:0]  count_m2s_req,
  input  logic [2:0]  count_m2s_rwd,
  input  logic [2:0]  count_malformed,
  input  logic        count_stall,
  input  logic        drop0_valid,
  input  logic [6:0]  drop0_count,
  input  logic        drop1_valid,
  input  logic [6:0]  drop1_count,

  // Interleave control
  input  logic        queue0_empty,
  input  logic        queue1_empty,
  input  logic        queue0_flushing,
  input  logic        queue1_flushing,
  input  logic        mem_busy,
  output logic [1:0]  interleave,

  // Request from fclk, held until acknowledged
  input  logic        reg_req,
  input  logic [4:0]  reg_addr,
  input  logic        reg_write,
  input  logic [1:0]  reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  // Request from fclk
  logic req_seen;
  logic access;

  fdm_sync #(.WIDTH(1)) u_req_sync (
    .clk (lclk),
    .d   (reg_req),
    .q   (req_seen)
  );

  // The acknowledge follows the synchronized request, so each request is
  // served once, on the edge where it is first seen. A request seen during
  // reset is answered with an error and has no effect.
  assign access = req_seen && !reg_ack;

  always_ff @(posedge lclk) begin
    reg_ack <= req_seen;
  end

  // Event inputs, registered beside the counters
  logic        flit_event;
  logic        idle_event;
  logic        io_event;
  logic        cm_event;
  logic        bad_event;
  logic [2:0]  h2d_req_events;
  logic [2:0]  h2d_rsp_events;
  logic [2:0]  h2d_data_events;
  logic [2:0]  m2s_req_events;
  logic [2:0]  m2s_rwd_events;
  logic [2:0]  malformed_events;
  logic        stall_event;
  logic [7:0]  drop0_events;
  logic [7:0]  drop1_events;

  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      flit_event <= 1'b0;
      idle_event <= 1'b0;
      io_event <= 1'b0;
      cm_event <= 1'b0;
      bad_event <= 1'b0;
      h2d_req_events <= '0;
      h2d_rsp_events <= '0;
      h2d_data_events <= '0;
      m2s_req_events <= '0;
      m2s_rwd_events <= '0;
      malformed_events <= '0;
      stall_event <= 1'b0;
      drop0_events <= '0;
      drop1_events <= '0;
    end else begin
      flit_event <= count_flit;
      idle_event <= count_idle_flit;
      io_event <= count_io_flit;
      cm_event <= count_cm_flit;
      bad_event <= count_bad_flit;
      h2d_req_events <= count_h2d_req;
      h2d_rsp_events <= count_h2d_rsp;
      h2d_data_events <= count_h2d_data;
      m2s_req_events <= count_m2s_req;
      m2s_rwd_events <= count_m2s_rwd;
      malformed_events <= count_malformed;
      stall_event <= count_stall;
      drop0_events <= drop0_valid ? {1'b0, drop0_count} : 8'd0;
      drop1_events <= drop1_valid ? {1'b0, drop1_count} : 8'd0;
    end
  end

  // Counters
  logic [31:0] flits;
  logic [31:0] idle_flits;
  logic [31:0] io_flits;
  logic [31:0] cm_flits;
  logic [31:0] h2d_req;
  logic [31:0] h2d_rsp;
  logic [31:0] h2d_data;
  logic [31:0] m2s_req;
  logic [31:0] m2s_rwd;
  logic [31:0] malformed;
  logic [31:0] bad_flits;
  logic [31:0] flush_dropped;
  logic [31:0] stall_cycles;

  // A counter loads only on reset or on its own event, which lets synthesis
  // clock it through a gate of its own.
  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      flits <= '0;
      idle_flits <= '0;
      io_flits <= '0;
      cm_flits <= '0;
      h2d_req <= '0;
      h2d_rsp <= '0;
      h2d_data <= '0;
      m2s_req <= '0;
      m2s_rwd <= '0;
      malformed <= '0;
      bad_flits <= '0;
      flush_dropped <= '0;
      stall_cycles <= '0;
    end else begin
      if (flit_event) begin
        flits <= flits + 32'd1;
      end
      if (idle_event) begin
        idle_flits <= idle_flits + 32'd1;
      end
      if (io_event) begin
        io_flits <= io_flits + 32'd1;
      end
      if (cm_event) begin
        cm_flits <= cm_flits + 32'd1;
      end
      if (|h2d_req_events) begin
        h2d_req <= h2d_req + {29'd0, h2d_req_events};
      end
      if (|h2d_rsp_events) begin
        h2d_rsp <= h2d_rsp + {29'd0, h2d_rsp_events};
      end
      if (|h2d_data_events) begin
        h2d_data <= h2d_data + {29'd0, h2d_data_events};
      end
      if (|m2s_req_events) begin
        m2s_req <= m2s_req + {29'd0, m2s_req_events};
      end
      if (|m2s_rwd_events) begin
        m2s_rwd <= m2s_rwd + {29'd0, m2s_rwd_events};
      end
      if (|malformed_events) begin
        malformed <= malformed + {29'd0, malformed_events};
      end
      if (bad_event) begin
        bad_flits <= bad_flits + 32'd1;
      end
      if (|drop0_events || |drop1_events) begin
        flush_dropped <= flush_dropped + {24'd0, drop0_events} + {24'd0, drop1_events};
      end
      if (stall_event) begin
        stall_cycles <= stall_cycles + 32'd1;
      end
    end
  end

  // Interleave select. A change is applied only in a cycle with both
  // queues empty and no memory message on its way to them.
  logic memory_idle;
  logic interleave_write;
  logic interleave_apply;

  assign memory_idle = queue0_empty && queue1_empty && !mem_busy;
  assign interleave_write = access && !lclk_rst && reg_write && (reg_addr == 5'h04);
  assign interleave_apply = interleave_write && memory_idle && (reg_wdata != 2'd3);

  always_ff @(posedge lclk) begin
    if (lclk_rst) begin
      interleave <= fdm_pkg::ILV_BIT6;
    end else if (interleave_apply) begin
      interleave <= reg_wdata;
    end
  end

  // Read data and outcome, held with the acknowledge
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      5'h04: read_value = {30'd0, interleave};
      5'h05: read_value = {27'd0, queue1_flushing, queue0_flushing, memory_idle, queue1_empty, queue0_empty};
      5'h08: read_value = flits;
      5'h09: read_value = idle_flits;
      5'h0A: read_value = io_flits;
      5'h0B: read_value = cm_flits;
      5'h0C: read_value = h2d_req;
      5'h0D: read_value = h2d_rsp;
      5'h0E: read_value = h2d_data;
      5'h0F: read_value = m2s_req;
      5'h10: read_value = m2s_rwd;
      5'h11: read_value = malformed;
      5'h12: read_value = bad_flits;
      5'h13: read_value = flush_dropped;
      5'h14: read_value = stall_cycles;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge lclk) begin
    if (access) begin
      reg_error <= lclk_rst || (interleave_write && !interleave_apply);
      if (lclk_rst || reg_write) begin
        reg_rdata <= 32'd0;
      end else begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
