# Applied to rtl/fdm_queue_read.sv: the read side's root gate opens for the
# flush's zero step but no longer for the mclk reset. A read side that
# powers up showing a transfer, with its pointers equal, then keeps it
# through the reset and offers it once mclk is out of reset.
s/^\(  assign read_enable = (read_gray != write_gray_seen) || \)clear;$/\1zero;/
