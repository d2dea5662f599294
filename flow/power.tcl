# Taps
#
# The kit wants every cell within 30 um of a tap along both wells. Taps every 20 um,
# staggered by row, leave some room for rows that the banks shorten.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# Rails on M1 and M2, straps on M5 to M7 that carry the current down, and an M8/M9 mesh
# whose M9 straps are the block's supply pins. M6 runs across the banks at 10.8 um, so the
# straps over each bank are fed from above at least every 13 um.
#
# The rails stop at every bank's halo, and the result registers beside it drain along
# them to the nearest M5 strap. With M5 at 10.8 um and M7 at 21.6 um the drop reached 7%,
# so M5 stands at 3.6 um and M7 at 10.8 um. M8 and M9 carry no signals and are dense.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 1.8
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than pdngen's own on V6 and V8, which the rule deck flags.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid
#
# The macros' supply pins are M4 bars across their width: M5 straps over each bank join
# them and meet the M6 straps of the core grid.
define_pdn_grid -name bank -macro -cells $::env(BANK_MACRO) -voltage_domains CORE -halo {1.08 0.54}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 1.728 -offset 0.6
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen
run_hook power
