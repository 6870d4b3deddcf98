# Write response valid without its reset value
0,/s_axi_bvalid <= 1'b0;/s//s_axi_bvalid <= s_axi_bvalid;/
