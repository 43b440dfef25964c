# the edge nand reads enable in every instance of the partition
spare_input {u_edge.spare_edge_nand2_1_0} A enable
spare_output u_edge.spare_edge_nand2_1_0 Y fix_edge_n
