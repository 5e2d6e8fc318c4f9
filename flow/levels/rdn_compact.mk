# Compact derivative rdn_compact: release 1.0's flow in a die of at most
# 5.0 mm2 (floorplan note of the derivative)

# Outline: 493 rows of 2.72 um under the 5.0 mm2 die
export RDN_CORE_UM = 3681.38 1340.96
export RDN_UTILIZATION = 65
export RDN_ASPECT = 2.73

# Channels
export RDN_OUTER_CHANNEL_UM = 45

# Revision B
export RDN_ECO_START = $(ROOT)/build/rdn_compact/final.odb
