# Check-cache outline for the unturned-way case

export DIE_AREA = 0 0 394.848 92.34
export CORE_AREA = 0.54 0.54 394.308 91.8
export BANK_LOGIC_COLUMNS = 19.26 79.452 117.972 178.164 216.684 276.876 315.396 375.588
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
