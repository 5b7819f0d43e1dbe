# The top's register that passes the core reset to the slices, cleared by the synchronized
# reset at once; its reset pin takes the net that fed the old register's data pin, which
# carries the synchronized reset
slice_reset_n$_DFF_P_=slice_reset_n$_DFF_PN0_:RESETN=D
