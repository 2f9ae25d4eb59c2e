# Eresma-RMP power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps
# Narrow straps gather the rails every 4.32 um per net, the VDD and VSS straps 2.16 um apart, so
# no rail carries its current further than about 2.2 um. They take 9% of the M5 tracks.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.5

# M8 and M9 mesh
# Both nets alternate every 2.7 um on M8 and every 3 um on M9, so a bump of either net finds two
# of its own M9 straps under its pad wherever it lands, and every M5 strap meets an M8 strap of
# its net every 5.4 um.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0

# Via stacks
# Every layer pair is joined only where two straps of one net cross, so no stack passes a strap
# of the other net. Cuts above M5 keep a 0.114 um pitch, which the V6, V7 and V8 spacing rules
# need (pdngen's default arrays are denser than the deck allows). A stack from M5 to M8 lands on
# M6 and M7 pads as tall as its array, and the deck allows M6 at most 0.64 um tall (M6.W.2), so
# the array under a 1.6 um M8 strap keeps five rows of cuts: pads 0.51 um tall.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Bank supply pins
# A bank draws about 4 mA through eighteen M4 bars per net. Wide M5 straps every 1.08 um over it
# cross each bar four times per net and carry the current to the M8 straps.
define_pdn_grid -name banks -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid banks -layer M5 -width 0.312 -spacing 0.228 -pitch 1.08 -offset 0.2
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5
