# Top power grid: rails and M5/M6 over the cells, M7 onto the tiles' M6 pins, M8/M9 mesh

# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.8} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {3.4} -pitch {10.0} -offset {2.5}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {3.4} -pitch {10.0} -offset {2.5}

# V6 and V8 cuts at the stock pitch break the via spacing rules, hence the wider cut pitches.
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114}

# tiles: M7 straps onto their M6 supply pins
define_pdn_grid -name {tiles} -voltage_domains {CORE} -macro -cells {ppe_tile} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {tiles} -layers {M6 M7} -cut_pitch {0.078}

# recirculation memories: M5 straps onto their M4 supply pins
define_pdn_grid -name {memories} -voltage_domains {CORE} -macro -cells {fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {memories} -layers {M4 M5}
