# ECO rounds: the first copies the changed cones and places the spare cells,
# later ones repair as release 1.0's rounds do
REV11_ROUNDS := 3

# Release 1.0's rounds repair setup to 45 ps over the estimate, and the ECO's
# rounds would then buffer around 1.0's own paths, which sign-off passes at
# +11.0 ps. Here setup is repaired to zero, on the paths that miss.
REV11_SETUP_MARGIN := 0
