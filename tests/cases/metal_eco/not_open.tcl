# a spare flop's Q already drives the next scan flop
spare_output spare_config_sdfrbpq_1_1 Q case_not_open
