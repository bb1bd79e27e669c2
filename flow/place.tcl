# SUPPLIES OF NEW CELLS
# Port buffers and repair buffers join no supply net until the global connections are applied
# again.
global_connect

# TIE CELL PADDING
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2, so it is kept one site apart.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
