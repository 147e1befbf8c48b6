// One side of a channel queue's flush handshake. A reset of this side starts
// a flush: the request rises once the other side's acknowledge reads low, the
// pointers clear when the acknowledge arrives, the zeroed flag follows, and
// the request drops once the reset has ended. A flush of the other side is
// answered only while its request is up and its zeroed flag is still low, and
// at most one of the three flags changes on an edge outside a reset.
module fdm_flush_handshake (
  input  logic clk,
  input  logic rst,

  // Other side's flags, synchronized
  input  logic peer_req_seen,
  input  logic peer_zeroed_seen,
  input  logic peer_ack_seen,

  // The answer waits while this side has a transfer to finish
  input  logic busy,

  output logic flush_req,
  output logic flush_zeroed,
  output logic flush_ack,
  output logic answer_start,
  output logic zero,
  output logic running,
  output logic flushing
);

  typedef enum logic [2:0] {
    OWN_RUN,
    OWN_ARM_1,
    OWN_ARM_2,
    OWN_REQ,
    OWN_ZERO_1,
    OWN_ZERO_2,
    OWN_HOLD,
    OWN_DONE
  } own_state_t;

  typedef enum logic [1:0] {
    ANSWER_IDLE,
    ANSWER_ZERO_1,
    ANSWER_ZERO_2,
    ANSWER_ACK
  } answer_state_t;

  own_state_t    own;
  own_state_t    own_next;
  answer_state_t answer;
  answer_state_t answer_next;
  logic          answer_flag;
  logic          own_zero;
  logic          restart;

  // Answer to the other side's flush
  assign answer_start = !rst && (answer == ANSWER_IDLE) && peer_req_seen && !peer_zeroed_seen && !busy;

  always_comb begin
    answer_next = ANSWER_IDLE;
    case (answer)
      ANSWER_IDLE:   answer_next = answer_start ? ANSWER_ZERO_1 : ANSWER_IDLE;
      ANSWER_ZERO_1: answer_next = rst ? ANSWER_IDLE : ANSWER_ZERO_2;
      ANSWER_ZERO_2: answer_next = rst ? ANSWER_IDLE : ANSWER_ACK;
      ANSWER_ACK:    answer_next = (rst || !peer_req_seen) ? ANSWER_IDLE : ANSWER_ACK;
      default:       answer_next = ANSWER_IDLE;
    endcase
  end

  // Own flag changes wait for an edge on which the acknowledge is steady
  assign answer_flag = !rst && ((answer == ANSWER_ZERO_2) || ((answer == ANSWER_ACK) && !peer_req_seen));

  // The other side acknowledges from the zeroing until this side's request
  // drops, so a zeroed state without its acknowledge during a reset is either
  // a power-up value or a flush that the other side's reset cut short. Either
  // way the flush starts again, or the pointers could leave reset unzeroed.
  assign restart = rst && !peer_ack_seen;

  // Flush started by this side's reset
  always_comb begin
    own_next = OWN_ARM_1;
    case (own)
      OWN_RUN:    own_next = rst ? OWN_ARM_1 : OWN_RUN;
      OWN_ARM_1:  own_next = OWN_ARM_2;
      OWN_ARM_2:  own_next = (!peer_ack_seen && !answer_flag) ? OWN_REQ : OWN_ARM_2;
      OWN_REQ:    own_next = peer_ack_seen ? OWN_ZERO_1 : OWN_REQ;
      OWN_ZERO_1: own_next = restart ? OWN_ARM_1 : OWN_ZERO_2;
      OWN_ZERO_2: own_next = restart ? OWN_ARM_1 : (answer_flag ? OWN_ZERO_2 : OWN_HOLD);
      OWN_HOLD:   own_next = restart ? OWN_ARM_1 : ((!rst && !answer_flag) ? OWN_DONE : OWN_HOLD);
      OWN_DONE: begin
        if (rst) begin
          own_next = OWN_ARM_1;
        end else if (!peer_ack_seen && !answer_flag) begin
          own_next = OWN_RUN;
        end else begin
          own_next = OWN_DONE;
        end
      end
      default:    own_next = OWN_ARM_1;
    endcase
  end

  // The flags are flops of their own, so that they cross without glitches
  always_ff @(posedge clk) begin
    own <= own_next;
    answer <= answer_next;
    flush_req <= (own_next == OWN_REQ) || (own_next == OWN_ZERO_1) || (own_next == OWN_ZERO_2) || (own_next == OWN_HOLD);
    flush_zeroed <= (own_next == OWN_HOLD) || (own_next == OWN_DONE);
    flush_ack <= answer_next == ANSWER_ACK;
  end

  assign own_zero = (own == OWN_REQ) && peer_ack_seen;
  assign zero = own_zero || answer_start;
  assign running = !rst && (own == OWN_RUN) && (answer == ANSWER_IDLE);
  assign flushing = !running || peer_req_seen;

endmodule
