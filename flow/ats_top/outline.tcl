# The core is as high as two lanes and a channel, and the die twice as
# wide as it is high.
set lane_master [[ord::get_db] findMaster ats_lane]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set core_height [expr {ceil((2 * $lane_height + $channel) / $row_height) * $row_height}]
set core_width  [expr {2 * ($core_height + 2 * $core_margin) - 2 * $core_margin}]
