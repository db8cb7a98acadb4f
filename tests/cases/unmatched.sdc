# ---------------------------------------------------------------------------
# unmatched.sdc : functional constraints with a name that matches nothing
# ---------------------------------------------------------------------------
# The design check must fail on this file.

source constraints/func.sdc

# A false path to a register that the design does not have, which the
# design check must report as a constraint that matches nothing.
set_false_path -to [get_pins u_chain0.no_such_register/D]
