# Pins that lost their access points beside the antenna stage's new diodes (DRT-1231 in trial R32b
# and, for the second, trial R37). The antenna stage routes their nets again from the start, and
# adds any others that its own log names.
search_fetch/scan_overwritten$_DFF_PN0_/RESET_B
segment_ctrl/entry\[31\].first\[4\]$_DFFE_PN0P_/RESET_B
