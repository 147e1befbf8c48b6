# Applied to rtl/fdm_queue_write.sv: the credit unit stops counting at the
# read side's flush request and answers it at once, so that entries read
# while lclk was stopped are reported as dropped.
s/^    \.busy             (answer_wait),$/    .busy             (1'b0),/
s/^  assign credit_enable = running && !(peer_req_seen && peer_zeroed_seen);$/  assign credit_enable = running \&\& (!peer_req_seen || answer_start);/
