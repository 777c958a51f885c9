/^ *- [^ ]*u_buf_b[^ ]* RM_IHPSG13_2P_512x32/s/) FS ;/) N ;/
