# Applied to rtl/pawpaw_fdm.sv and rtl/fdm_out_buffer.sv: no lclk region gate
# opens on the synchronized reset, and the north valids do not fall with it.
# Either one keeps every north valid low from the third edge at power-up, so
# both are taken out.
s/^\(  assign [a-z0-9]*_enable = \)lclk_rst || /\1/
s/^  assign out_valid = offered && !rst;$/  assign out_valid = offered;/
