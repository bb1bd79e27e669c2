R04: macro top edges and the global router's cells
==================================================

Global routing of run R03 did not converge, with about 2,440 overflow after the tree along the
SRAM edges. We placed the design again with the macros moved by their edges against the router's
6.9 um cells, and judged each placement by a global route of the placed database
(``make route-trial``, 15 congestion iterations, the flow's own layer settings, no clock tree).

Each macro's edges are 2.54 um apart modulo 6.9 um (the 512x32 bank is 416.54 um tall), so only
one of its two pin edges can be put where we choose. The table gives, for each trial, how far the
top edges of the R0 macros (port 1) and of the MX macros (port 0) reach into the router cell that
holds them, and the overflow.

=====================================  =================  =================  ========
trial                                  R0 top edge (um)   MX top edge (um)   overflow
=====================================  =================  =================  ========
port-1 edge 0.8 um into its cell       0.80               1.74               190
both pin edges 1.27 um into a cell     1.27 (bottom)      2.18               273
first trial moved up 0.5 um            1.30               2.24               234
first trial moved down 0.4 um          0.40               1.34               96
first trial moved down 0.8 um          0.00               0.94               99
=====================================  =================  =================  ========

Every overflowing cell lay in the row of cells that holds a top edge, with a vertical capacity
of 0 to 2 where the pins need it (``capacity:0 usage:1 overflow:1`` in the congestion report).
Bottom edges showed no overflow at any offset up to 2.54 um. A router cell that holds part of a
top edge loses its upward capacity, so the pins on that edge can only leave sideways. With the
R0 top edges on a cell boundary their overflow was gone, and what was left lay at the MX top
edges, 0.94 um into their cells. Moving the grid origin (``global_route -grid_origin``) changed
nothing in these trials.

The floorplan now puts every macro's top edge on a router cell boundary, and the floorplan check
holds each top edge to that.
