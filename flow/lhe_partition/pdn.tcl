# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps up the rows and M6 straps across them. The M6 straps are the partition's
# supply pins, which the top's M7 straps land on. The M5 pitch of 2.7 um halves the stretch of thin rail
# between straps; at 5.4 um the static drop in the logic was twice the partition's share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# Every SRAM has its supply pins on M4. M5 straps at 1.08 um cross them and join the M6 straps above, since
# the core grid's straps stop at the macro halo and left the banks fed from their edges.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
