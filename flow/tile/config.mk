# floorplan
# The margin is five rows and also a whole number of sites, so the core keeps to both grids.
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 1.0
export CORE_MARGIN = 1.35
# The core keeps the signed-off outline of release 1.0, so that the top's array, channels and closure stay as they
# are. A tile of less cell area then sits below 58%, which the outline check allows to 56%.
export CORE_SITES = 1044
export CORE_ROWS = 209
export TAP_DISTANCE = 25

# pins
export IO_PLACER_V = M3 M5
export IO_PLACER_H = M4 M6

# placement
export PLACE_DENSITY = 0.64
export SCAN_CHAINS = 2

# clock tree and repair
# The hold margin covers the few picoseconds that a block loses to flat timing at the top.
export CTS_MAX_SKEW = 40
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
