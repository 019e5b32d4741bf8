# ------------------------------------------------------------------
# sorata_fft.upf  Switched SW region and always-on AON strip
# ------------------------------------------------------------------

upf_version 2.1

# ==================================================================
# Supplies
# ==================================================================

# VDD_SW is switched off the chip by the board's load switch, so no
# power switch is created here.
create_supply_port VDD_SW
create_supply_port VDD_AON
create_supply_port VSS

create_supply_net  VDD_SW
create_supply_net  VDD_AON
create_supply_net  VSS

connect_supply_net VDD_SW  -ports {VDD_SW}
connect_supply_net VDD_AON -ports {VDD_AON}
connect_supply_net VSS     -ports {VSS}

create_supply_set sw_supply  -function {power VDD_SW}  -function {ground VSS}
create_supply_set aon_supply -function {power VDD_AON} -function {ground VSS}

# ==================================================================
# Domains
# ==================================================================

# The top holds only wiring, so it shares the AON strip's domain
create_power_domain AON -include_scope -elements {u_aon} -supply {primary aon_supply}
create_power_domain SW  -elements {u_sw}                 -supply {primary sw_supply}

# ==================================================================
# Power states
# ==================================================================

add_port_state VDD_AON -state {ON 1.2}
add_port_state VDD_SW  -state {ON 1.2} -state {OFF off}
add_port_state VSS     -state {GND 0.0}

create_pst sorata_fft_pst -supplies {VDD_AON VDD_SW VSS}
add_pst_state powered -pst sorata_fft_pst -state {ON ON  GND}
add_pst_state sw_off  -pst sorata_fft_pst -state {ON OFF GND}

# ==================================================================
# Isolation and level shifting
# ==================================================================

# Every SW output into AON already passes a clamp of the RTL, one
# sg13g2_and2_1 per bit in the clamp wrappers of u_aon. The clamps are
# placed in the AON strip and closed by the power sequencer, which
# holds their outputs at 0. No tool inserts isolation cells, and nets
# from AON into SW need none.
set_isolation sw_clamps -domain SW -applies_to outputs -no_isolation

# Both rails are at 1.2 V
set_level_shifter sw_same_voltage -domain SW -applies_to both -no_shift
