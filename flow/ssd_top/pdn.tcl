# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and mesh
# Rails on M1 and M2, straps on M5 and M6 where the top has rows, and a mesh of M7, M8 and M9
# over the whole die with M9 as the supply pins. The M5 and M6 straps match the engine's and
# stop at the engines, whose obstructions cover M1 to M6. Vias from M6 to M7 and from M8 to M9
# are spread out, because the default arrays break the kit's via spacing rules there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# As in the engine, the M2 rails need M5 straps at half the M6 pitch to keep the clock
# buffers of the east strip within the drop budget.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 by the shared mesh settings (flow/mesh.mk): the engines' supply pins sit at its crossings.
add_pdn_stripe -grid core -layer M7 -width $::env(TOP_M7_WIDTH_UM) -pitch $::env(TOP_M7_PITCH_UM) \
  -offset $::env(TOP_M7_OFFSET_UM)
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# engines
# Their supply pins are pieces of their M6 straps, one at each crossing of the mesh's M7 straps.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells ssd_engine -orient R0 \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

# watch macros
# Their supply pins are M4 bars across the macro, taken down by the M5 straps that pass over.
define_pdn_grid -name watch -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -orient R0 -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid watch -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid watch -layers {M4 M5}
add_pdn_connect -grid watch -layers {M5 M6}
