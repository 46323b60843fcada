# outline frozen with the RTL: die width and height in um
# derived by flow/outline.py from the netlist of the frozen RTL (44,252 cells,
# 6,594.8 um2 of standard cells, 48% of the area left by the macros and their
# halos, 1.2:1); the layout keeps this outline, and it never grows
set frozen_die {177.876 148.230}
