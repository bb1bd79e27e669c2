Runs
===  ==================  ========  ===  =========  ========  ===  ===================  ======
run  stage reached       WNS (ns)  TNS  hold (ns)  overflow  DRC  std-cell area (um2)  cells
===  ==================  ========  ===  =========  ========  ===  ===================  ======
R01  synthesis, L = 12   \-        \-   \-         \-        \-   \-                   50,340
R01  synthesis, L = 8    \-        \-   \-         \-        \-   435,283              46,871
R02  detailed placement  +0.40     0    +0.02      \-        \-   435,283 (synthesis)  46,871
===  ==================  ========  ===  =========  ========  ===  ===================  ======

* R01: first synthesis and the choice of PATTERN_LENGTH.
* R02: first placement on the designed floorplan.
