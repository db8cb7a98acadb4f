# Registers whose next state the OVERFLOW read clear changes
u_status.overflow
