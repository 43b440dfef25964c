# a spare gate newly driven by a partition output takes a spare diode
set cv_run [[[inst_of u_band0] findITerm cv_run] getNet]
spare_input spare_config_nor2_1_2 A [$cv_run getName]
