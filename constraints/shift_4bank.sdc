# ---------------------------------------------------------------------------
# shift_4bank.sdc : scan shift mode constraints of the four-bank derivative
# ---------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# The 256x128 banks take the memories' derate in place of the 256x64 ones.
# Everything else is the part's shift constraints, read from the project's
# root.
set memory_masters {fakeram_256x128 fakeram7_64x28}

source constraints/shift.sdc
