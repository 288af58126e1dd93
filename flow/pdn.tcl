# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, stripes on M5 and M6 at the platform's pitch, and straps on M8
# and M9 that carry the supply pins. M6 and M8 both run east to west, so narrow M7 straps join them.
# The M7 straps are exactly 0.288 um wide, the width of the kit's wide M6 to M7 power via, whose bar cuts
# span the strap as the rule deck wants. Square cut arrays fail its V6 to M7 width rule.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches set: pdngen packs the V6 bars 34 nm apart, where the rule deck wants 45. The V8 pitch of
# 0.114 um streams to a clean GDS.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.532 0.096}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# REGISTER-FILE MACROS
# The macros' supply pins are M4 bars, reached from the M5 stripes that cross them.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macro -layers {M4 M5}
