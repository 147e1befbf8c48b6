# Applied to rtl/fdm_queue_write.sv: FLUSH_DROPPED gets every entry that the
# answer drops, the entries already read included.
s/^      drop_count <= out_total + {6'd0, take} - freed_gap;$/      drop_count <= out_total + {6'd0, take} - {5'd0, free_total_now};/
