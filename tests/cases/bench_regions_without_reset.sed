# Applied to rtl/pawpaw_fdm.sv: no lclk region gate opens on the synchronized
# reset, so a region whose other enable terms start at 0 misses the edge at
# which the reset reaches the logic.
s/^\(  assign [a-z0-9]*_enable = \)lclk_rst || /\1/
