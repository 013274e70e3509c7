s/^\(umm0_rsp_data\[5\],[a-z]*,east,\)M[0-9],/\1M5,/
