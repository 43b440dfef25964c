# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# the partition straps on metal4 only, and those straps are its supply pins,
# which the top crosses with metal5
define_pdn_grid -name band_grid -voltage_domains CORE -pins Metal4
add_pdn_stripe -grid band_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid band_grid -layer Metal4 -width 2.20 -pitch 48.00 -spacing 21.80 -offset 12.00
add_pdn_connect -grid band_grid -layers {Metal1 Metal4}
