# FROZEN OUTLINE
# The template partition's outline was fixed at the RTL freeze, 174.31 x
# 219.24 um, from 60% of the core for the netlist of that time. The top's
# floorplan and the integration notes give it, so it no longer follows the
# netlist: the DST-VII cost predictor's netlist asked for one site more.
# The core is 3,188 sites by 804 rows.
set core_width  [expr {(3188 - 0.5) * $site_width}]
set core_height [expr {(804 - 0.5) * $row_height}]
