u_wbuf.g_row\[7\].row\[49\]$_DFF_P_/SI
