# Applied to rtl/fdm_regs.sv: an access to an lclk register while lclk is in
# reset is no longer refused by the fclk side, so it waits for lclk's
# acknowledge before its ERROR. The power-up run must fail on the wait.
s/^  assign lclk_blocked = lclk_in_reset || orphan;$/  assign lclk_blocked = orphan;/
