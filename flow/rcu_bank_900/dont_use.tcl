# The stock floorplan step sizes gates before any stage has read DONT_USE_CELLS. In the 800 MHz
# bank it put in 382 barred RVT XOR2 and XNOR2 cells and 2,308 xp cells, of which 232 and 1,367
# stayed to the final layout, so the list is read here first.
set_dont_use $::env(DONT_USE_CELLS)
