# SCAN FLOPS
# Every flop becomes its scan twin before the grid and placement, so the area is paid from the
# start. The chains are stitched after global placement, one clock domain each.
set_dft_config -max_length 1100 -clock_mixing no_mix
scan_replace
