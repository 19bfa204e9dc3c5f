source $::env(SCAN_SWAP_TCL)
