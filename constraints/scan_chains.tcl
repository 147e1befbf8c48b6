# Scan chains by clock domain
# Each chain stays in one domain. The lclk domain holds most of the flops, so it
# takes most of the chains.
set scan_in(lclk) {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}
set scan_out(lclk) {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}
set scan_in(mclk0) {scan_in[13]}
set scan_out(mclk0) {scan_out[13]}
set scan_in(mclk1) {scan_in[14]}
set scan_out(mclk1) {scan_out[14]}
set scan_in(fclk) {scan_in[15]}
set scan_out(fclk) {scan_out[15]}
