# finishing
# no decap cells, which break the kit's metal1 spacing rule beside the rails
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
