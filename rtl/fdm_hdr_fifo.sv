// Header FIFO that takes up to four entries a cycle and gives one. Entry n is
// kept in bank n mod 4, so a beat's headers, already rotated to their banks by
// slot decode, are written without a mux here. DEPTH is a multiple of 8.
// The lowest LEAD_BITS of an entry are read apart, through a copy of the read
// pointer, which keeps them off the select tree of the wide head mux.
module fdm_hdr_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 128,
  parameter int LEAD_BITS = 0
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [3:0]                  write,
  input  logic [3:0][WIDTH-1:0]       write_data,
  input  logic [2:0]                  write_count,

  input  logic                        read,
  output logic                        head_valid,
  output logic [WIDTH-LEAD_BITS-1:0]  head,
  output logic [(LEAD_BITS > 0 ? LEAD_BITS : 1)-1:0] head_lead,

  output logic [$clog2(DEPTH):0]      count,
  output logic                        busy
);

  localparam int ROWS = DEPTH / 4;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]             store [DEPTH];
  logic [3:0][ROW_BITS-1:0]     write_row;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [$clog2(DEPTH):0]       next_count;

  // Banked write
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (write[bank]) begin
        store[{write_row[bank], 2'(bank)}] <= write_data[bank];
      end
    end
  end

  // Pointers and fill
  assign next_count = count + ($clog2(DEPTH) + 1)'(write_count) - ($clog2(DEPTH) + 1)'(read);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row <= '0;
      read_pointer <= '0;
      count <= '0;
      busy <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (write[bank]) begin
          write_row[bank] <= write_row[bank] + 1'b1;
        end
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= next_count;
      busy <= next_count != '0;
    end
  end

  // Head
  assign head_valid = busy;
  assign head = store[read_pointer][WIDTH-1:LEAD_BITS];

  if (LEAD_BITS > 0) begin : g_lead
    logic [POINTER_BITS-1:0] lead_pointer;

    always_ff @(posedge clk) begin
      if (rst) begin
        lead_pointer <= '0;
      end else if (read) begin
        lead_pointer <= lead_pointer + 1'b1;
      end
    end

    assign head_lead = store[lead_pointer][LEAD_BITS-1:0];
  end else begin : g_no_lead
    assign head_lead = 1'b0;
  end

  // Checks
  function automatic logic [2:0] ones(input logic [3:0] bits);
    ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) next_count <= ($clog2(DEPTH) + 1)'(DEPTH));
  no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) read |-> head_valid);
  count_matches: assert property (@(posedge clk) disable iff (rst !== 1'b0) ones(write) == write_count);

endmodule
