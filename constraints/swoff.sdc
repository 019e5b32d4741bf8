# ------------------------------------------------------------------
# swoff.sdc  SW powered down, clamps closed
# ------------------------------------------------------------------

set sdc_mode swoff
source constraints/sorata_fft.sdc
