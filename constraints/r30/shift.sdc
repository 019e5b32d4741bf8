# ------------------------------------------------------------------
# shift.sdc  Release 3.0: Scan shift at 25 MHz
# ------------------------------------------------------------------

set sdc_mode shift
source constraints/sorata_fft.sdc
source constraints/r30/spares.sdc
