# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2; straps on M5 (north-south) and M6 (east-west) at 5.4 um;
# a mesh of M7 (north-south), M8 (east-west) and M9 (north-south) at 10.8 um,
# whose M9 straps are the block's supply pins. Each layer is joined to the one
# above it wherever their straps cross, so that M9 reaches M5 through straps of
# every layer and no via stack stands on its own pad. VDD and VSS alternate at
# half the mesh pitch (5.4 um).
# Signal routing ends at M7; its M7 straps take 10% of that layer's tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 4.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces V6, V7 and V8 cuts by the LEF's minimum, closer than the kit's
# deck allows (V6 and V7 want 45 nm between cuts, V8 more), so the cut pitch of
# each via array above M6 is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRIDS
# The macros' supply pins are M4 straps across their width. Each macro gets
# its own M5 straps over it, joined to the core grid's M6 straps, which cross
# the macros as M7, M8 and M9 do.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
