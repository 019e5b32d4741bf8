# ------------------------------------------------------------------
# flow.sdc  Layout constraints, test pins left free
# ------------------------------------------------------------------

set sdc_mode flow
source constraints/sorata_fft.sdc
