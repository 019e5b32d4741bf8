# ------------------------------------------------------------------
# func.sdc  Functional mode, SW powered
# ------------------------------------------------------------------

set sdc_mode func
source constraints/sorata_fft.sdc
