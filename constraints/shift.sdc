# ------------------------------------------------------------------
# shift.sdc  Scan shift at 25 MHz
# ------------------------------------------------------------------

set sdc_mode shift
source constraints/sorata_fft.sdc
