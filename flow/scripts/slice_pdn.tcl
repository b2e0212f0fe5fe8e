# Slice power grid: TopMetal1 and TopMetal2 over the core, TopMetal2 onto the engines, Metal5 straps over the banks

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. TopMetal2 carries the supply pins of the slice and runs over
# everything. TopMetal1 runs north to south wherever no engine is, which
# includes the banks. It stops at the core, since a stripe taken to the die
# edge in the gap between the engines became a supply pin on TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The engines bring their own grid up to TopMetal1 pins, so the core grid's
# TopMetal2 only needs vias down onto them.
define_pdn_grid -name engine -macro -cells $::env(ENGINE_MASTER) -grid_over_pg_pins
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

# The banks' supply pins run north to south on Metal4. Metal5 straps cross
# them every 20 um, so that each orientation has straps over the short VDD!
# pins at the pin edge, and leave most of Metal5 over the banks to signals.
define_pdn_grid -name bank -macro -cells $::env(BANK_MASTER) -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width 1.8 -spacing 8.2 -pitch 20.0 -offset 4.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
