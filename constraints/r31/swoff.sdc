# ------------------------------------------------------------------
# swoff.sdc  Release 3.1: SW powered down, clamps closed
# ------------------------------------------------------------------

set sdc_mode swoff
source constraints/sorata_fft.sdc
source constraints/r30/spares.sdc
source constraints/r31/test_logic.sdc
