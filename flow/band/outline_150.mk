# outline of the release 1.0 partition, which the 150 MHz grade keeps so
# that it drops into the same chip floorplan
export DIE_AREA = 0 0 459.84 737.10
export CORE_AREA = 4.80 7.56 455.04 729.54
