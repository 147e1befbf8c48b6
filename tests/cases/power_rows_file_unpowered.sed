# One register file drawing nothing in the workload run: the rows no longer sum to the report's total
/^u_queue0\.u_hdr_sram_0\.u_macro / s/ [^ ]*$/ 0.000000e+00/
