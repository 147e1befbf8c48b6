# Applied to rtl/fdm_ingress.sv: the flop behind link_rx_ready loses its reset
# value, so link_rx_ready stays unknown until the synchronized reset ends.
# The unknown-value check must fail on link_rx_ready.
/stall_link <= 1'b1;/d
