# Bump sites follow the floorplan, which writes them to build/layout/bumps.toml.
# make signoff passes that file in place of this one (-D bumps=...); runs that
# judge no power, such as the bench and the early checks, read this empty one.
