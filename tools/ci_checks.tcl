# the tool's own end-of-run checks, narrowed to clocked registers: endpoints,
# macros and supplies are judged by flow/checks.tcl, and the grid is not yet
# whole before the cells are legalised
check_run clocked
source flow/checks.tcl
