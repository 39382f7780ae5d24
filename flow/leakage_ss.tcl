# Power at SS

# Read the SS libraries alone, so that report_power gives the SS leakage
suppress_message STA 1212
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Leakage needs no activity, but the report wants a clock
create_clock -name clk -period 1000 [get_ports clk]
report_power -digits 6
