# Applied to rtl/fdm_queue_write.sv: the Gray write pointer, which is all
# that the read side sees of a commit, reaches it four lclk edges after the
# edge that writes the entry's last row. The port bound of 9 lclk plus
# 6 mclk periods still holds, and the bench must fail on the queue write.
/^  \/\/ Pointer and class bits$/i\
  // Late pointer\
  logic [6:0] gray_early;\
  logic [6:0] gray_late [3];\
\
  always_ff @(posedge lclk) begin\
    if (zero) begin\
      gray_late <= '{default: '0};\
      write_gray <= '0;\
    end else begin\
      gray_late <= '{gray_early, gray_late[0], gray_late[1]};\
      write_gray <= gray_late[2];\
    end\
  end\

s/^      write_gray <= '0;$/      gray_early <= '0;/
s/^      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);$/      gray_early <= write_ptr_next ^ (write_ptr_next >> 1);/
