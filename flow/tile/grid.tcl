# Region tile power grid
#
# M1 and M2 rails on every row, joined by M5 straps. The straps are the
# tile's supply pins, so that the top joins them from its M6 straps
# (Specification, section Floorplan). The pins keep clear of the straps'
# tracks, from the same strap settings.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins {M5}

# Rails over the cells' own M1 rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
