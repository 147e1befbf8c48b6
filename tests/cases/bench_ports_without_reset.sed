# Applied to rtl/fdm_ingress.sv and rtl/fdm_out_buffer.sv: link_rx_ready and
# the north valids no longer fall with the synchronized reset, so they are
# still up in the cycle before the edge at which an lclk reset acts.
s/^  assign link_rx_ready = !stall_link && !rst;$/  assign link_rx_ready = !stall_link;/
s/^  assign out_valid = offered && !rst;$/  assign out_valid = offered;/
