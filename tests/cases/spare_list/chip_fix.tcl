# the glue nand reads test_mode and a glue flop takes its output
spare_input spare_glue_nand2_1_0 A test_mode
spare_output spare_glue_nand2_1_0 Y fix_mode_n
spare_flop spare_glue_sdfrbpq_1_1 fix_mode_n
