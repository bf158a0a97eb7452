# Spares that ECO 2 uses
spare_config_4_nand2
spare_config_4_aoi21
spare_config_4_flop_core
spare_config_4_inv
spare_config_4_ao31
