# Timing ECO on the routed layout

# Repair setup and hold on extracted wires, route and extract again, and keep only the rounds
# that gain. A level without ECO_SETUP_MARGIN keeps its layout.
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  puts "ECO: timing repair to $::env(ECO_SETUP_MARGIN) ps of setup and $::env(ECO_HOLD_MARGIN) ps of hold"
  repair_routed_timing -rounds 3 -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
  report_worst_slack -max
  report_worst_slack -min
}
