# Registers whose next-state logic the release 1.1 change touches, as synthesis names them.
# The ECO stage copies their fan-in cones from the new synthesis; every new register must be here.
u_lane_deskew.error$*
u_lane_deskew.settling$*
