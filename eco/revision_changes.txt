# ---------------------------------------------------------------------------
# revision_changes.txt : REVISION register for the spare cell ECO
# ---------------------------------------------------------------------------

# Register address of a register-read packet, and the new register
address  u_ingest.u_parser.write_data 48 8
select   0x25
value    0x0105
width    16
prefix   revision_

# Highest layer of the changed nets' wiring, so that the layers above stay
# release 1.4's
top_layer M5

# What the read-back word shows, to find its bits in the layout
shows    0x00 u_config.frequency 0
shows    0x01 u_config.frequency 16
shows    0x10 u_config.frequency 32
shows    0x11 u_config.frequency 48
unknown  0x26 0x30 0x7f 0xff
