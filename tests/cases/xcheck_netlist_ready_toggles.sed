# Applied to a layout netlist: the flop behind link_rx_ready takes its own
# output as its data, so it toggles from power-up on and no reset reaches it.
# The netlist's unknown-value check must fail on link_rx_ready. The flop's
# pins come in either order, so the whole instance is read first.
/^ *SDFH[A-Za-z0-9_]* \\u_ingress\.stall_link\$_DFF_P_ /{
:instance
/;/!{
N
b instance
}
s/\(\.QN(\([^)]*\))[^;]*\.D(\)[^)]*)/\1\2)/
t
s/\.D([^)]*)\(.*\.QN(\([^)]*\))\)/.D(\2)\1/
}
