# lll_engine grid: Metal1 rails, TopMetal1 straps as supply pins, Metal5 over the SRAMs

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -spacing $tm1_spacing -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM supply pins
# VDD!, VDDARRAY! and VSS! run upright on Metal4, so horizontal Metal5 straps cross them and
# carry the current up to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset -spacing $m5_spacing
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
