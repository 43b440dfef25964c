# netlist 6_final.v sha256 f6285829df40a1e421ce2aaa3bbf43c4e5e4b9677d18b7c5faa7ad8e42daa1c9
# an edit list of an earlier build of the top
spare_input spare_config_a21oi_1_0 B1 net11797
