# Projector top, functional mode

set ::constraint_mode func
source [file join [file dirname [file normalize [info script]]] proj_top.sdc]

# scan_in reaches only the scan flops' SI pins, and scan_en held low above deselects SI in every scan flop, the
# tiles' included, so in functional mode no setup check from scan_in can be true. The hold check stays, as on every
# clocked port. The top bench drives scan_in with noise in every functional run, and the gate-level runs of sign-off
# compare every output with the model, so a scan flop that took SI in functional mode would fail them (Constraints,
# section Exceptions).
set_false_path -setup -from [get_ports scan_in*]
