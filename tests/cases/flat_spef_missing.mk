# Flat inputs with the parasitics of slice 2 left out

FLAT_INSTANCES_iecc_slice := u_slice0 u_slice1 u_slice3
