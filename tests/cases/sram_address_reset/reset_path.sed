# Gate one address bit with the reset port
s/sg13g2_buf_1 address_buffer (\.A(address_late), /sg13g2_and2_1 address_buffer (.A(address_late), .B(rst_n), /
