# core_clk of the 1.1875 GHz grade
# every other constraint of the functional mode is the base grade's, the port
# budgets included, which stay in time
set core_clk_period 842
source [file join [file dirname [info script]] pse_func.sdc]
