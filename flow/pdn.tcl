# ==============================================================================
# pdn.tcl : rails, straps, macro hook-up and the M8/M9 mesh
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 both run east to west, so short M7 straps under the M9 straps
# carry the current between them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $pdn_mesh_pitch -offset 2.528
add_pdn_stripe -grid core -layer M8 -width $pdn_mesh_width -pitch $pdn_mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $pdn_mesh_width -pitch $pdn_mesh_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the V6 and V8 spacing rules of the kit, so the
# cuts between M6 and M7 and between M8 and M9 are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The macros carry their supply on M4 and are reached by the M5 straps that
# run over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
