# gbx_top power grid

# Connect every supply pin, partitions and banks included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid up to the M7 straps, which are the block pins
# The M5 and M6 pairs repeat every 2.7 um, half the partition's pitch. At 5.4 um
# the rails of the dense remap rows beside the banks ran up to 5 um to the next
# M5 strap, and the drop there was about 2.5%. M6 is narrowed to 0.16 um, so
# that the doubled straps add little to the M6 usage over the bank field.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.16 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 cuts 78 nm apart. pdngen's default array puts them 34 nm apart
# and the rule deck wants 45 nm between cuts.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# Cross each bank with four M5 pairs of its own, 2.16 um apart
# The pairs stay 0.7 um or more inside the bank's edges, so that all four
# cross every M4 rail in either orientation. They replace the core's M5 straps
# there, which crossed each bank where its x put them and missed some rail ends.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.78
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Join the partitions' M6 straps to the M7 straps that cross them
# The north halo stops the core's M5 and M6 straps 1.08 um above each partition,
# where the rows stop too. With no halo the M5 ends met the pin wires along the
# north edge, and detailed routing stalled there in run 13.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rx_port \
  -orient {R0} -halo {0 0 0 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
