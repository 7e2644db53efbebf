# The derivative's partition is laid out as release 1.4's, three rows taller.
source flow/tfm_part_power/settings.tcl

# OUTLINE
# The derivative's partition synthesizes 0.3% larger, which put it at 62.4%
# on release 1.4's outline and left no room for its sixteenth spare group:
# global routing then overflowed in the column east of the SRAMs. Three more
# rows bring it back to 62%.
set core_rows 285                    ;# 1,077.30 um

# SPARES
# The derivative's partition grows 4.8% from placement to its final area, and
# its spares must come to 1% of that.
set spare_area_scale 1.05
