# Loads of the stamp decision of stage D, which the send's range condition changes
stage_stamp[0]$_DFF_P_/D
