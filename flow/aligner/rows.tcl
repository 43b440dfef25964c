# rows around the macros
# pieces narrower than 40 um, such as those between two partitions, are
# dropped, because no supply strap reaches them and the gaps carry wires
cut_rows -halo_width_x $::env(ALIGNER_PARTITION_HALO) -halo_width_y $::env(ALIGNER_PARTITION_HALO) \
  -row_min_width 40
