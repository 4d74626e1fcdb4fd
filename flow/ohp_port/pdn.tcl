add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on M1 and M2, with M5 and M6 straps that also cross the notch
# M2 rails beside the M1 ones halve the rails' resistance, where most of the first sign-off's
# drop lay, and the via stacks to the straps start on M2.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs start from the notch's east edge. With a fixed offset the VSS strap fell 0.19 um
# inside the notch, so the rails east of it were fed from one end, 5.2 um away, where the
# partition's worst drop lay.
lassign $::env(NOTCH_AREA) notch_llx notch_lly notch_urx notch_ury
set core_llx [lindex $::env(CORE_AREA) 0]
set strap_offset [format %.3f [expr {fmod($notch_urx - $core_llx + 0.2, 5.4)}]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
