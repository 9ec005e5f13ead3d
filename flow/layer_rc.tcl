# ============================================================================
# layer_rc.tcl
# Resistance of the power layers and the via cuts
# ============================================================================

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The technology LEF gives the via cuts no resistance, so extraction would
# take them as shorts while the estimates before routing and sign-off's
# extraction count them. Each cut gets the kit's value in ohms.
set tech [ord::get_db_tech]
foreach {cut ohms} {
  V1 17.2
  V2 17.2
  V3 17.2
  V4 11.8
  V5 11.8
  V6  8.2
  V7  8.2
  V8  6.3
  V9  6.3
} {
  [$tech findLayer $cut] setResistance $ohms
}
