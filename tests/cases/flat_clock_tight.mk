# Flat clock held to an insertion limit of 100 ps

FLAT_MAX_INSERTION := 100
