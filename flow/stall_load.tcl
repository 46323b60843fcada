source $::env(LAYOUT_HOOKS)
foreach lef $::env(STALL_LEFS) { read_lef $lef }
read_def $::env(STALL_INPUT)

# the spliced wires by metal alone, and the router's rules on the whole layout
lassign [check_routed_layout $::env(STALL_DRC_REPORT)] opens violations
set out [open $::env(STALL_CHECKS) w]
puts $out "wiring faults: $opens"
puts $out "router rule violations: $violations"
close $out
if {$opens || $violations} { error "the spliced layout has $opens wiring faults and $violations violations" }

write_db $::env(STALL_OUTPUT)
