# Block at one corner

# Read this corner's libraries alone
# With both corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, which hides hold misses at the top.
switch -- $corner {
  SS {
    set libraries $::env(WC_NLDM_LIB_FILES)
  }
  FF {
    set libraries $::env(BC_NLDM_LIB_FILES)
  }
  default {
    error "views: no libraries for corner $corner"
  }
}
suppress_message STA 1212
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# Read the sign-off run's parasitics of this corner
set spef $::env(VIEWS_PARASITICS)/$corner.spef
puts "views: $corner corner, wires from $spef"
read_spef $spef
