# Spares that the patch must not use, one a line, each with its reason.
# The A2 and B pins of spare_g29_ao21 could not both be reached on M1 to M3 with every other wire held:
# the route of the patch that used it ended with one short on M2 between the two nets on those pins,
# and again with its A inputs swapped (Release 1.2 record, Patch).
spare_g29_ao21
