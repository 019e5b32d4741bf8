# ------------------------------------------------------------------
# capture.sdc  Release 3.1: Scan capture at 25 MHz
# ------------------------------------------------------------------

set sdc_mode capture
source constraints/sorata_fft.sdc
source constraints/r30/spares.sdc
source constraints/r31/test_logic.sdc
