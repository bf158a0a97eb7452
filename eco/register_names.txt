# ECO cell                  register of the resynthesized RTL
spare_config_4_flop_core    u_config.search_since_arm$_SDFFE_PP0P_
