# ------------------------------------------------------------------
# flow.sdc  Release 3.1: Layout constraints, test pins left free
# ------------------------------------------------------------------

set sdc_mode flow
source constraints/sorata_fft.sdc
source constraints/r30/spares.sdc
source constraints/r31/test_logic.sdc
