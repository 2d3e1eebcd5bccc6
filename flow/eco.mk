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
# register clock pins over this slew at SS, in ps, move to a nearer leaf (sign-off: 60 at TT)
export ECO_CLOCK_SLEW = 55
# registers on port paths further than this from their clock's mean at a corner, in ps, move
# toward it (sign-off: 50, 5% of the period)
export ECO_PORT_SKEW = 35
# rounds after the first start from the round before and repair setup to this margin in ps
export ECO_ROUND ?= 1
export ECO_SETUP_MARGIN = 10
# the changed nets' route (flow/eco_route.tcl, run 023): kept margin in um, access points a pin,
# iterations a round, and rounds
export ECO_ROUTE_MARGIN = 3
export ECO_ROUTE_MIN_ACCESS_POINTS = 8
export ECO_ROUTE_END_ITERATION = 30
export ECO_ROUTE_ROUNDS = 3
