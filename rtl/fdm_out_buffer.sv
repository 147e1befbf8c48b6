// Output buffer of a north stream. The ready input goes into one flop, so a
// transfer is only known one cycle after its edge. Until the entries shift on
// the next edge, the port shows the second entry in place of the first.
module fdm_out_buffer #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 128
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

  logic [WIDTH-1:0]         entry [DEPTH];
  logic [LEVEL_BITS-1:0]    held;
  logic [LEVEL_BITS-1:0]    next_held;
  logic                     shown;
  logic                     ready_sample;

  // Port side
  assign taken = shown && ready_sample;
  assign level = held - LEVEL_BITS'(taken);
  assign out_valid = level != '0;
  assign out_data = taken ? entry[1] : entry[0];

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

  always_ff @(posedge clk) begin
    ready_sample <= out_ready;
  end

  assign next_held = level + LEVEL_BITS'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      shown <= 1'b0;
      busy <= 1'b0;
    end else begin
      held <= next_held;
      shown <= out_valid;
      busy <= next_held != '0;
    end
  end

  // Checks
  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> level < LEVEL_BITS'(DEPTH));
  held_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0) taken |-> held != '0);

endmodule
