/XOR2x1_ASAP7_75t_L spare_/d
