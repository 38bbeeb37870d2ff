# FROZEN OUTLINE
# The lane's outline was fixed at the RTL freeze, 127.44 x 127.44 um, from
# 62% of the core for the netlist of that time. The top's outline, the
# partitions' positions and the bump points all follow from it, so it no
# longer follows the netlist: the DST-VII tables' smaller ROM logic gave a
# core 0.7 um narrower. The core is 2,320 sites by 464 rows.
set core_width  [expr {(2320 - 0.5) * $site_width}]
set core_height [expr {(464 - 0.5) * $row_height}]
