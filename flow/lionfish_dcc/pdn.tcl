# Lionfish-DCC power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, and straps up to M7 over the whole core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0

# Straps on M8 and M9 standing for the top grid. On M9 each rail repeats every
# 10 um, so that every 16 um bump pad covers at least one strap of its own rail.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# Space the cuts of the wide straps, because pdngen's default via arrays break
# the via spacing rules from V6 up
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the SRAMs' M4 supply stripes to the M5 straps that cross them. The core
# grid leaves out every via that reaches into this halo. With the placement halo
# here, the south halo edge fell on the VSS rail at the top of the last row of
# cells below each SRAM column, which then had no via to M5 across the column
# (43 um), and a row of buffers on it dropped 3.40% (run release-6). Half a row
# less in y keeps those vias; no cell stands in the halo rows.
set pdn_halo_y [expr {$macro_halo_y - 0.135}]
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo_x $pdn_halo_y $macro_halo_x $pdn_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
