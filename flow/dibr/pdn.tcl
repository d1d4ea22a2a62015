add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, M7 straps over everything, M8 and M9 for supply only, M9 as the top's supply pins;
# the spine has no M5 or M6 straps, to keep its horizontal tracks for the buses, and its
# rails reach M7 through stacked vias
# The eight engines draw about 0.6 W through this grid. Against 1.4% of drop from bumps
# 50 um apart, M7 straps at 5.4 um and M8 and M9 at their widest, 2 um, every 6 um are
# needed: at 10.8 um and 1.6 um the drop was 4.4%.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 5.4 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# V6 and V7 cuts need 45 nm between them and V8 cuts 57 nm, more than the default arrays leave
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# engines: their M6 supply pins are joined from the M7 straps that cross them; the
# default V6 arrays there stand 34 nm apart across the strap, against 45 in the rules
define_pdn_grid -name engine -macro -cells $engine_master -halo {0 0 0 0}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
