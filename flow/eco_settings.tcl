# Settings of the release 1.2 change, kept apart from the 1.1 stages

# Masks
# The change may alter metal and vias up to M4; the branches route on M2 to
# M4 and reach the pins through V1.
set layout(eco_layers) {M2 M3 M4}
set layout(eco_masks) {M1 V1 M2 V2 M3 V3 M4}

# Branches
set layout(eco_anchor_attempts) 12
# Branches that start on these pins leave end-of-line faults on M2 against
# the fixed wiring beside them (run record R12), so they start on the next
# nearest pin of their nets.
set layout(eco_anchor_avoid) {u_csr._2670_/C1 u_csr._2851_/B3}
