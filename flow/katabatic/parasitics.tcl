# Layer parasitics for every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire is 51 ohm/um, nearly three times the upper layers that the tree is
# routed on. Top run 12 was built with the M5 model (19 ohm/um). A probe of its routed database
# read the hub's worst hold path (u_reg_sync copy registers into u_ctx_unit, behind a clock gate)
# at +16.6 ps with the M5 model, +1.9 ps with M6 and -5.5 ps with M7, against -11.0 ps on the
# extracted layout: the M5 model put the gated branch 37 ps later than extraction at FF, so the
# flow's hold repair left those paths alone. The M7 model (12.5 ohm/um) is the nearest.
set_wire_rc -clock -layer M7

# M8 and M9 carry only the grid and have no resistance in the platform, which stops the
# drop analysis of the final report. These are the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
