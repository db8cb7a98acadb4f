# Registers whose next state the OVERFLOW read clear changes
u_status.overflow

# The status unit's other registers are compared, and take their new cones
# where their next state is not proved equal.
compare u_status
