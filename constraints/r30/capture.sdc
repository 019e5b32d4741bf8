# ------------------------------------------------------------------
# capture.sdc  Release 3.0: Scan capture at 25 MHz
# ------------------------------------------------------------------

set sdc_mode capture
source constraints/sorata_fft.sdc
source constraints/r30/spares.sdc
