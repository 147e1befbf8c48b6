// Credit return of one message class: freed entries are owed to the link
// partner and paid back at up to seven a cycle.
module fdm_credit #(
  parameter int GRANT = 8,
  parameter int FREED_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [FREED_BITS-1:0] freed,
  output logic [2:0]            credits
);

  localparam int OWED_BITS = $clog2(GRANT + 1) > FREED_BITS ? $clog2(GRANT + 1) : FREED_BITS;

  logic [OWED_BITS-1:0]         owed;
  logic [OWED_BITS-1:0]         total;
  logic [2:0]                   payment;

  assign total = owed + OWED_BITS'(freed);

  if (OWED_BITS > 3) begin : g_capped
    assign payment = total[OWED_BITS-1:3] != '0 ? 3'd7 : total[2:0];
  end else begin : g_direct
    assign payment = 3'(total);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
      credits <= 3'd0;
    end else begin
      owed <= total - OWED_BITS'(payment);
      credits <= payment;
    end
  end

  // Checks
  within_grant: assert property (@(posedge clk) disable iff (rst !== 1'b0) total <= OWED_BITS'(GRANT));

endmodule
