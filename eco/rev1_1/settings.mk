# ECO rounds: the first copies the changed cones, sizes them and places the
# spare cells; later ones would repair as release 1.0's rounds do. R11's
# second round stopped in release 1.0's repair (RSZ-3006, a buffer before a
# held load of 1.0), so the ECO runs one round and sizes the copied cones
# before they are routed.
REV11_ROUNDS := 1

# The copied cones are sized to 45 ps over their estimate in round 1, as
# release 1.0's rounds repair (flow/config.mk, ECO).
REV11_COPY_SETUP_MARGIN := 45

# Release 1.0's rounds repair setup to 45 ps and slew and capacitance to 20%
# under their limits, and the ECO's later rounds would then rework 1.0's own
# paths and nets, which sign-off passes as they are (+11.0 ps at SS). Cells of
# 1.0 are held there, and a buffer before a held load stops the resizer
# (RSZ-3006), so later rounds repair only what misses.
REV11_SETUP_MARGIN := 0
REV11_SLEW_MARGIN := 0
REV11_CAP_MARGIN := 0
