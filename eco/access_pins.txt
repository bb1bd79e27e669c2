# Pins that lose their access points once the patch is placed (DRT-1231 in trial R30 and runs R31
# and R32). The routing stage routes their nets again from the start, and adds any others that its
# own log names.
search_fetch/port1_addr\[4\]$_DFFE_PN0P_/RESET_B
segment_ctrl/entry\[5\].stamp\[1\]$_DFFE_PN0P_/RESET_B
segment_ctrl/entry\[2\].first\[1\]$_DFFE_PN0P_/RESET_B
