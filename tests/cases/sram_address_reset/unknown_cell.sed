# Drive one address bit from a cell that no Liberty file describes
s/sg13g2_buf_1 address_buffer/address_keeper address_buffer/
