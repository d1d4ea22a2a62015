add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, M7 straps over everything, M8 and M9 for supply only, M9 as the top's supply pins;
# the spine has no M5 or M6 straps, to keep its horizontal tracks for the buses, and its
# rails reach M7 through stacked vias
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 5.4 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# V6 and V7 cuts need 45 nm between them and V8 cuts 57 nm, more than the default arrays leave
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# engines: their M6 supply pins are joined from the M7 straps that cross them
define_pdn_grid -name engine -macro -cells $engine_master -halo {0 0 0 0}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.08

pdngen
