# ------------------------------------------------------------------
# capture.sdc  Scan capture at 25 MHz
# ------------------------------------------------------------------

set sdc_mode capture
source constraints/sorata_fft.sdc
