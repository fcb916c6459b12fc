# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps feed the strip and the spine. M7 straps cross the whole die and land on the
# partitions' M6 straps. M8 and M9 form the bump mesh: VDD and VSS strap pairs every 12.5 um, at the
# layers' largest width of 2 um, so that a bump of the 50 um checkerboard lands on a strap of its net in
# every fourth pair. With pairs of 1.6 um straps every 25 um the static drop was 3.1%.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.2 -pitch 12.5 -offset 10.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.2 -pitch 12.5 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Their supply pins are M6 straps; the top's M7 straps drop vias onto them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lhe_partition -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# EXPORT BUFFERS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
