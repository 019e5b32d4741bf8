# ------------------------------------------------------------------
# func.sdc  Release 3.0: Functional mode, SW powered
# ------------------------------------------------------------------

set sdc_mode func
source constraints/sorata_fft.sdc
source constraints/r30/spares.sdc
