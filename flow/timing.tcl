# ----------------------------------------------------------------------------
# timing.tcl   Constraints, wire values and layers of a loaded design
# ----------------------------------------------------------------------------
# Layout mode: func clocks with scan_en free
set SIGNOFF_MODE layout
read_sdc constraints/wpe.sdc

source $platform/setRC.tcl
# The platform gives clock wires 51 ohm/um; the tree is routed on M5 and up.
set_wire_rc -clock -layer M5

# Scan flops stay LVT like the flops they replace. The thin xp cells stay out
# to ease pin access.
set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQN* SDFL*
    SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}
