source flow/sdc/percheron_adf.sdc

# every cell half again as slow, far beyond the sign-off derate
set_timing_derate -late -cell_delay 1.5
