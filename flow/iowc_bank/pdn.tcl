# Bank power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Add followpins and straps
# M6 straps stand only in the bank's own part of each band period and are the bank's supply pins for the top.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand 2.7 um apart, since at 5.4 um the rails between them dropped 0.95% of the supply (R39).
# They are 0.216 um wide, the kit's next strap width. At 0.12 um R41 dropped 3.6 mV on VSS along the south edge,
# 20 um from the nearest VSS strap on M6, and 2.6 mV on VDD over the tag memory.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $band_period -starts_with POWER \
  -offset $vdd_strap_center -spacing [expr {$vss_strap_center - $vdd_strap_center - $strap_width}]
add_pdn_connect -grid core -layers {M1 M2}
# Limit the via stacks from the rails to three cuts across, since under the wider straps they grow to six and
# take M3 tracks from pin access.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3
add_pdn_connect -grid core -layers {M5 M6}

# Connect the memory rails
# The memories' supply rails are on M4, so the core's M5 straps drop onto them.
# The halo is 2.0 um above and below the memories, inside the rows' 2.16 um. With 2.16 um the top rail of the last
# row under a north memory lies on the halo's edge and gets no vias, so R41's VSS rail at y 101.52 ran 21 um
# without a stack and dropped 5.3 mV.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram7_64x256} -halo {2.16 2.0 2.16 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
