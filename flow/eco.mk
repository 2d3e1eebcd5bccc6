include flow/route.mk

# ECO on the routed database: slew margin in percent, hold margin and setup guard in ps
export ECO_STEP ?= repair
export ECO_SLEW_MARGIN = 5
export ECO_SLEW_GROUP = 32
export ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_R
export ECO_HOLD_MARGIN = 5
export ECO_HOLD_ROUNDS = 6
export ECO_DELAY_CELL = HB1xp67_ASAP7_75t_R
export ECO_SETUP_GUARD = 50
export ECO_ROUTE_ATTEMPTS = 4
