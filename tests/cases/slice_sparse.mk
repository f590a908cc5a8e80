# Slice outline for the sparse case

export DIE_AREA = 0 0 4.32 2.16
export CORE_AREA = 0.54 0.54 3.78 1.62
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
