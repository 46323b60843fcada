# the timing view arcs that releases 1.5 and 2.2 add against 1.4 and 2.1:
# core_rst_n now also enters a reset synchroniser on cfg_clk, whose
# asynchronous clear the view models as recovery and removal against cfg_clk
core_rst_n cfg_clk hold_rising rise_constraint
core_rst_n cfg_clk setup_rising rise_constraint
