# Loads of the stamp and probe decisions of stage D, which the ring range fix changes
stage_stamp[0]$_DFF_P_/D
stage_probe[0]$_DFF_P_/D
u_ring.g_sram[0].u_sram.u_macro/ren_in
u_ring.g_sram[1].u_sram.u_macro/ren_in
