# ------------------------------------------------------------------
# func.sdc  Release 3.1: Functional mode, SW powered
# ------------------------------------------------------------------

set sdc_mode func
source constraints/sorata_fft.sdc
source constraints/r30/spares.sdc
source constraints/r31/test_logic.sdc
