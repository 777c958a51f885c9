s/pair_bin ctl_clear/pair_bim ctl_clear/
