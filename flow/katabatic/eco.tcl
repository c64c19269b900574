# Timing ECO on the routed top

set ::env(ECO_MODE_SDC) $::env(KATABATIC_MODE_SDC)
# Hold is repaired in the functional mode to 8 ps. Shift's hold endpoints at FF are the same
# tile link inputs, about 2 ps further short (top run 17 at sign-off: pt_header[68] -18.1 ps in
# func, -20.2 ps in shift; all 359 shift endpoints within 5 ps are timed in func too). Shift
# itself is not timed here: with scan_en at 1 the kit's clock gate passes no clock edge in the
# flow's timer, which leaves the gated registers out of the shift SDC's mean clock arrival, and
# a session that read the shift SDC so took another reference register and read -7.9 ps where
# sign-off read -20.2 ps.
set ::env(ECO_HOLD_MARGIN_PS) 8
source [file join [file dirname [info script]] .. common eco.tcl]
