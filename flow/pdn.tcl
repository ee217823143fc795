# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -followpins
# M5 at 2.7 um keeps the rail current's run on the thin M1 and M2 rails short.
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
# M7 keeps the straps of release 1.3.1 (0.544 um, VSS centred at 6.32 um and VDD at 9.02 um from
# the west die edge, 5.4 um apart per net), so that a parent's V7 vias at the crossings of release
# 1.3.1 still land on a strap of their own net. The kit allows M7 no wider than 0.544 um in the
# router's width table and 0.640 um in the rule deck (M7.W.2), so each strap is widened by a
# companion strap of its net, 0.288 um wide, 0.184 um to its east (nearer, the grid
# generator drops it): 0.832 um of metal per net
# every 5.4 um, against 0.544 um at 4.05 um in the compact derivative. Both run through the north
# and south margins to the die edge, so that a parent strap over a margin still feeds them and the
# straps of engines in one column meet net for net at every seam.
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -pitch {5.4} -offset {2.0} -extend_to_boundary
add_pdn_stripe -grid {core} -layer {M7} -width {0.288} -pitch {5.4} -offset {2.6} -extend_to_boundary
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart where the rule deck wants 45.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.08 0.08}

# MACRO GRIDS
# M5 at 0.96 um over every macro gives each rail at least six straps across the 5.9 um supply
# pins of the smallest regfile. At 0.312 um rather than 0.12 um they take a fifth off the drop at
# a regfile. M6 at 2.16 um over the macro carries their current up to M7, where the core pitch
# alone left the worst drop of the block at a regfile.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {macros} -layer {M5} -width {0.312} -pitch {0.96} -offset {0.36}
add_pdn_stripe -grid {macros} -layer {M6} -width {0.288} -pitch {2.16} -offset {0.5}
add_pdn_connect -grid {macros} -layers {M4 M5}
add_pdn_connect -grid {macros} -layers {M5 M6}
add_pdn_connect -grid {macros} -layers {M6 M7} -cut_pitch {0.08 0.08}
