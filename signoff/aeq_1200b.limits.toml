# Revision B of the 1.2 GHz grade (release 2.2): release 2.1's function laid out again on
# the grade's die, pins and pin order, with its area and power recovered. Every limit of
# the grade holds unchanged; the two goals below are the recovery's targets.
include = "signoff/aeq_1200.limits.toml"

# POWER IN THE SUSTAINED WINDOW
# At least 5% below release 2.1's signed-off 48.4 mW, counted the same way: the SRAMs'
# Liberty power plus the specification's figure for each instance, set in the grade's limits.
[[goal]]
figure = "power_mw"
max = 46.0

# PLACED STANDARD-CELL AREA
# Below release 2.1's 9,225 um2 with the spare cells included.
[[goal]]
figure = "cell_area_um2"
max = 9200
