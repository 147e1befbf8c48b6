# link_rx_ready, clock-to-output 100 ps late: each table entry from 400 to 499 ps gains 100 ps
/pin("link_rx_ready")/,/^    }$/ s/\([(",]\)4\([0-9][0-9]\.\)/\15\2/g
