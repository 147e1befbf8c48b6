// Slot decode. Stage A reads the beat in the header stage and finds what each
// of its four slots is: a header, a data slot of the open line, a data slot of
// a line that starts in this beat, or nothing. It also steers each header to
// its destination and works out which bank of that destination's FIFO takes
// it. Stage B holds the beat with those selects and muxes the header lanes and
// line quarters that reassembly and egress write on the next edge.
module fdm_decode
  import fdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stall,
  input  logic [1:0]            interleave,

  // Header stage
  input  logic                  beat_valid,
  input  logic [1:0]            beat_index,
  input  logic [511:0]          beat_data,

  // Stage A, seen before the beat is registered
  output logic                  a_starts_rwd,
  output logic                  a_memory,

  // Stage B state
  output logic                  b_valid,
  output logic                  b_write,
  output logic                  b_starts_rwd,
  output logic                  b_memory,
  output logic                  b_feeds_reasm,
  output logic                  b_feeds_egress,

  // Header lanes, one per bank of each four-bank FIFO
  output logic [3:0]            ch0_write,
  output logic [3:0][127:0]     ch0_lane,
  output logic [2:0]            ch0_count,
  output logic [3:0]            ch1_write,
  output logic [3:0][127:0]     ch1_lane,
  output logic [2:0]            ch1_count,
  output logic [3:0]            req_write,
  output logic [3:0][127:0]     req_lane,
  output logic [2:0]            req_count,
  output logic [3:0]            rsp_write,
  output logic [3:0][127:0]     rsp_lane,
  output logic [2:0]            rsp_count,

  // H2D Data header and line quarters
  output logic                  data_hdr_write,
  output logic [127:0]          data_hdr_lane,
  output logic [3:0]            quarter_write,
  output logic [3:0]            quarter_new,
  output logic [3:0]            quarter_rwd,
  output logic [3:0][127:0]     quarter_lane,

  // Message counts of the beat written this cycle
  output logic [2:0]            count_h2d_req,
  output logic [2:0]            count_h2d_rsp,
  output logic                  count_h2d_data,
  output logic [2:0]            count_m2s_req,
  output logic                  count_m2s_rwd,
  output logic [2:0]            count_malformed
);

  // Open line carried across beats and flits
  logic [2:0]       carry;
  logic             open_rwd;

  // Write pointers, modulo four, of the four-bank FIFOs
  logic [1:0]       ch0_base;
  logic [1:0]       ch1_base;
  logic [1:0]       req_base;
  logic [1:0]       rsp_base;

  // Rank of a header among the set headers before it, plus the FIFO's write
  // pointer, gives its bank.
  function automatic logic [3:0][3:0] bank_select(input logic [3:0] headers, input logic [1:0] base);
    logic [1:0] position;
    bank_select = '0;
    position = base;
    for (int slot = 0; slot < 4; slot++) begin
      if (headers[slot]) begin
        bank_select[position][slot] = 1'b1;
        position = position + 2'd1;
      end
    end
  endfunction

  function automatic logic [2:0] ones(input logic [3:0] bits);
    ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  // Stage A: slot fields
  logic [3:0][3:0]  format;
  logic [3:0]       channel;
  logic [3:0]       message;
  logic [3:0][1:0]  message_index;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      format[slot] = beat_data[SLOT_BITS*slot +: 4];
      case (interleave)
        ILV_BIT6: channel[slot] = beat_data[SLOT_BITS*slot + ADDR_LSB + 6];
        ILV_BIT8: channel[slot] = beat_data[SLOT_BITS*slot + ADDR_LSB + 8];
        default:  channel[slot] = beat_data[SLOT_BITS*slot + ADDR_LSB + 12];
      endcase
    end
  end

  // Slot 0 of beat 0 is the flit header and slot 3 of beat 3 the trailer.
  assign message[0] = beat_index != 2'd0;
  assign message[1] = 1'b1;
  assign message[2] = 1'b1;
  assign message[3] = beat_index != 2'd3;

  assign message_index[0] = 2'd0;
  assign message_index[1] = {1'b0, message[0]};
  assign message_index[2] = message[0] ? 2'd2 : 2'd1;
  assign message_index[3] = message[0] ? 2'd3 : 2'd2;

  // Stage A: slot kinds
  logic [3:0]       carried;
  logic [3:0]       candidate;
  logic [3:0]       with_data;
  logic [3:0]       opener;
  logic [3:0]       header;
  logic [3:0]       new_data;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      carried[slot] = message[slot] && ({1'b0, message_index[slot]} < carry);
      candidate[slot] = message[slot] && !carried[slot];
      with_data[slot] = format[slot] == FMT_H2D_DATA || format[slot] == FMT_M2S_RWD;
      opener[slot] = candidate[slot] && with_data[slot] && !seen;
      header[slot] = candidate[slot] && !seen;
      new_data[slot] = candidate[slot] && seen;
      seen = seen || opener[slot];
    end
  end

  // Stage A: classes and destinations
  logic [3:0]       is_h2d_req;
  logic [3:0]       is_h2d_rsp;
  logic [3:0]       is_h2d_data;
  logic [3:0]       is_m2s_req;
  logic [3:0]       is_m2s_rwd;
  logic [3:0]       is_malformed;
  logic [3:0]       to_ch0;
  logic [3:0]       to_ch1;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      is_h2d_req[slot] = header[slot] && format[slot] == FMT_H2D_REQ;
      is_h2d_rsp[slot] = header[slot] && format[slot] == FMT_H2D_RSP;
      is_h2d_data[slot] = header[slot] && format[slot] == FMT_H2D_DATA;
      is_m2s_req[slot] = header[slot] && format[slot] == FMT_M2S_REQ;
      is_m2s_rwd[slot] = header[slot] && format[slot] == FMT_M2S_RWD;
      is_malformed[slot] = header[slot] && format[slot] > FMT_M2S_RWD;
    end
  end

  assign to_ch0 = (is_m2s_req | is_m2s_rwd) & ~channel;
  assign to_ch1 = (is_m2s_req | is_m2s_rwd) & channel;

  // Stage A: data quarters
  logic [1:0]       carry_start;
  logic [3:0][3:0]  next_quarter_select;
  logic [3:0]       next_quarter_new;
  logic             new_rwd;

  assign carry_start = 2'(3'd4 - carry);
  assign new_rwd = |(opener & is_m2s_rwd);

  always_comb begin
    logic [1:0] new_index;
    next_quarter_select = '0;
    next_quarter_new = '0;
    new_index = 2'd0;
    for (int slot = 0; slot < 4; slot++) begin
      if (carried[slot]) begin
        next_quarter_select[carry_start + message_index[slot]][slot] = 1'b1;
      end
      if (new_data[slot]) begin
        next_quarter_select[new_index][slot] = 1'b1;
        next_quarter_new[new_index] = 1'b1;
        new_index = new_index + 2'd1;
      end
    end
  end

  // Stage A: line carried into the next beat
  logic [2:0]       next_carry;
  logic             next_open_rwd;

  always_comb begin
    if (|opener) begin
      next_carry = 3'd4 - ones(new_data);
      next_open_rwd = new_rwd;
    end else begin
      next_carry = carry - ones(carried);
      next_open_rwd = open_rwd;
    end
  end

  assign a_starts_rwd = beat_valid && new_rwd;
  assign a_memory = beat_valid && |(is_m2s_req | is_m2s_rwd);

  // Stage B register
  logic [511:0]     b_data;
  logic [3:0][3:0]  b_ch0_select;
  logic [3:0][3:0]  b_ch1_select;
  logic [3:0][3:0]  b_req_select;
  logic [3:0][3:0]  b_rsp_select;
  logic [2:0]       b_ch0_count;
  logic [2:0]       b_ch1_count;
  logic [2:0]       b_req_count;
  logic [2:0]       b_rsp_count;
  logic [3:0]       b_data_hdr_select;
  logic [3:0][3:0]  b_quarter_select;
  logic [3:0]       b_quarter_new;
  logic [3:0]       b_quarter_rwd;
  logic [2:0]       b_m2s_req_count;
  logic             b_m2s_rwd;
  logic             b_h2d_data;
  logic [2:0]       b_malformed_count;
  logic             advance;

  assign advance = beat_valid && !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_memory <= 1'b0;
      b_feeds_reasm <= 1'b0;
      b_feeds_egress <= 1'b0;
    end else if (!stall) begin
      b_valid <= beat_valid;
      b_memory <= a_memory;
      b_feeds_reasm <= beat_valid && (|(to_ch0 | to_ch1) || |(carried & {4{open_rwd}}) || new_rwd);
      b_feeds_egress <= beat_valid && (|(is_h2d_req | is_h2d_rsp | is_h2d_data) || |(carried & {4{!open_rwd}}));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b_data <= beat_data;
    end
  end

  // The selects are reset with the valid flag, so that no unknown select
  // reaches the lane enables after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      b_ch0_select <= '0;
      b_ch1_select <= '0;
      b_req_select <= '0;
      b_rsp_select <= '0;
      b_ch0_count <= '0;
      b_ch1_count <= '0;
      b_req_count <= '0;
      b_rsp_count <= '0;
      b_data_hdr_select <= '0;
      b_quarter_select <= '0;
      b_quarter_new <= '0;
      b_quarter_rwd <= '0;
      b_starts_rwd <= 1'b0;
      b_m2s_req_count <= '0;
      b_m2s_rwd <= 1'b0;
      b_h2d_data <= 1'b0;
      b_malformed_count <= '0;
    end else if (advance) begin
      b_ch0_select <= bank_select(to_ch0, ch0_base);
      b_ch1_select <= bank_select(to_ch1, ch1_base);
      b_req_select <= bank_select(is_h2d_req, req_base);
      b_rsp_select <= bank_select(is_h2d_rsp, rsp_base);
      b_ch0_count <= ones(to_ch0);
      b_ch1_count <= ones(to_ch1);
      b_req_count <= ones(is_h2d_req);
      b_rsp_count <= ones(is_h2d_rsp);
      b_data_hdr_select <= is_h2d_data;
      b_quarter_select <= next_quarter_select;
      b_quarter_new <= next_quarter_new;
      b_quarter_rwd <= (next_quarter_new & {4{new_rwd}}) | (~next_quarter_new & {4{open_rwd}});
      b_starts_rwd <= new_rwd;
      b_m2s_req_count <= ones(is_m2s_req);
      b_m2s_rwd <= |is_m2s_rwd;
      b_h2d_data <= |is_h2d_data;
      b_malformed_count <= ones(is_malformed);
    end
  end

  // Decode state follows every beat that moves into stage B
  always_ff @(posedge clk) begin
    if (rst) begin
      carry <= 3'd0;
      open_rwd <= 1'b0;
      ch0_base <= 2'd0;
      ch1_base <= 2'd0;
      req_base <= 2'd0;
      rsp_base <= 2'd0;
    end else if (advance) begin
      carry <= next_carry;
      open_rwd <= next_open_rwd;
      ch0_base <= ch0_base + 2'(ones(to_ch0));
      ch1_base <= ch1_base + 2'(ones(to_ch1));
      req_base <= req_base + 2'(ones(is_h2d_req));
      rsp_base <= rsp_base + 2'(ones(is_h2d_rsp));
    end
  end

  // Stage B: lane muxes
  logic [3:0][127:0] slot_data;

  assign slot_data = b_data;
  assign b_write = b_valid && !stall;

  function automatic logic [127:0] pick(input logic [3:0] select, input logic [3:0][127:0] slots);
    pick = '0;
    for (int slot = 0; slot < 4; slot++) begin
      pick = pick | (slots[slot] & {128{select[slot]}});
    end
  endfunction

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      ch0_lane[bank] = pick(b_ch0_select[bank], slot_data);
      ch1_lane[bank] = pick(b_ch1_select[bank], slot_data);
      req_lane[bank] = pick(b_req_select[bank], slot_data);
      rsp_lane[bank] = pick(b_rsp_select[bank], slot_data);
      quarter_lane[bank] = pick(b_quarter_select[bank], slot_data);
      ch0_write[bank] = b_write && |b_ch0_select[bank];
      ch1_write[bank] = b_write && |b_ch1_select[bank];
      req_write[bank] = b_write && |b_req_select[bank];
      rsp_write[bank] = b_write && |b_rsp_select[bank];
      quarter_write[bank] = b_write && |b_quarter_select[bank];
    end
  end

  assign data_hdr_lane = pick(b_data_hdr_select, slot_data);
  assign data_hdr_write = b_write && |b_data_hdr_select;
  assign quarter_new = b_quarter_new;
  assign quarter_rwd = b_quarter_rwd;

  assign ch0_count = b_write ? b_ch0_count : 3'd0;
  assign ch1_count = b_write ? b_ch1_count : 3'd0;
  assign req_count = b_write ? b_req_count : 3'd0;
  assign rsp_count = b_write ? b_rsp_count : 3'd0;

  // Counter events
  assign count_h2d_req = req_count;
  assign count_h2d_rsp = rsp_count;
  assign count_h2d_data = b_write && b_h2d_data;
  assign count_m2s_req = b_write ? b_m2s_req_count : 3'd0;
  assign count_m2s_rwd = b_write && b_m2s_rwd;
  assign count_malformed = b_write ? b_malformed_count : 3'd0;

  // Checks
  carry_range: assert property (@(posedge clk) disable iff (rst !== 1'b0) carry <= 3'd4);
  one_opener: assert property (@(posedge clk) disable iff (rst !== 1'b0) advance |-> ones(opener) <= 3'd1);

endmodule
