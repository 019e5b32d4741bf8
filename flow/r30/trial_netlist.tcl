# ------------------------------------------------------------------
# trial_netlist.tcl  Netlist of a trial layout for simulation
# ------------------------------------------------------------------

# TRIAL_DB is written out as TRIAL_NETLIST. With TRIAL_EDITS, a
# resolved edit list is applied to the connections first, with no
# routing, for a variant that is only simulated.
source flow/r21/reconnect.tcl

read_db $::env(TRIAL_DB)

if {[info exists ::env(TRIAL_EDITS)] && $::env(TRIAL_EDITS) ne ""} {
    r21::apply [r21::read_edits $::env(TRIAL_EDITS)]
}

# Fill, decap and tap cells have no signal pin and no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {set mterm} else {continue}
        }]
        if {[llength $signals] == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(TRIAL_NETLIST)
