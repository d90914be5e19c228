# Engine power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# M6 straps are the engine's supply pins, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The rows of the logic columns beside the banks feed the bank clock buffers, and at a 5.4 um
# pitch their M2 rails ran 1.2% down there, so M5 takes twice as many straps as M6.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# banks
# The banks' supply pins are M4 bars across the whole macro; the core's M5 straps pass over
# them and take them down.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
# The core's straps alone left the banks' bars 1.25% down (engine-route-01), so the banks
# get M5 straps of their own at a third of the core's pitch.
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
