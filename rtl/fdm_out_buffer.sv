// Output buffer of a north stream. A transfer on an edge is registered with
// that edge, so the buffer only acts on it one cycle later. Until the entries
// shift on the next edge, the port shows the second entry in place of the
// first. Every output leaves a flop through one gate at most: the valid is a
// flop of its own, masked by the synchronized reset, and the data mux takes
// its select from copies of the transfer flop, one for each SLICE bits, which
// placement puts beside the bits they drive. The ready input reaches those
// copies through a buffer tree.
module fdm_out_buffer #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 128,
  parameter int SLICE = 16
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          push,
  input  logic [WIDTH-1:0]              push_data,
  output logic [$clog2(DEPTH+1)-1:0]    level,
  output logic                          busy,

  // A transfer happened on the last edge
  output logic                          taken,

  output logic                          out_valid,
  output logic [WIDTH-1:0]              out_data,
  input  logic                          out_ready
);

  localparam int LEVEL_BITS = $clog2(DEPTH+1);
  localparam int SELECTS = (WIDTH + SLICE - 1) / SLICE;

  logic [WIDTH-1:0]         entry [DEPTH];
  logic [LEVEL_BITS-1:0]    held;
  logic [LEVEL_BITS-1:0]    next_held;
  logic                     offered;
  logic                     transfer;
  logic [SELECTS-1:0]       select;

  // Port side
  // The port's valid is low in the cycle before the reset acts, so nothing is
  // transferred on that edge. transfer stays on the flop to keep the reset off
  // the ready path. It differs from the port only in that cycle, and every flop
  // that takes it loads its reset on the next edge.
  assign out_valid = offered && !rst;
  assign transfer = offered && out_ready;
  assign level = held - LEVEL_BITS'(taken);

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      out_data[bit_index] = select[bit_index / SLICE] ? entry[1][bit_index] : entry[0][bit_index];
    end
  end

  // Entries shift by the known transfer, and a push lands behind the rest.
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && level == LEVEL_BITS'(index)) begin
        entry[index] <= push_data;
      end else if (taken && index < DEPTH - 1) begin
        entry[index] <= entry[(index + 1) % DEPTH];
      end
    end
  end

  assign next_held = level + LEVEL_BITS'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      taken <= 1'b0;
      select <= '0;
      offered <= 1'b0;
      busy <= 1'b0;
    end else begin
      held <= next_held;
      taken <= transfer;
      select <= {SELECTS{transfer}};
      offered <= next_held != LEVEL_BITS'(transfer);
      busy <= next_held != '0;
    end
  end

  // Checks
  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> level < LEVEL_BITS'(DEPTH));
  held_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0) taken |-> held != '0);
  valid_level: assert property (@(posedge clk) disable iff (rst !== 1'b0) out_valid == (level != '0));
  select_copies: assert property (@(posedge clk) disable iff (rst !== 1'b0) select == {SELECTS{taken}});
  quiet_in_reset: assert property (@(posedge clk) rst |-> !out_valid);

endmodule
