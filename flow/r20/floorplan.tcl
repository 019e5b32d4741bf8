# ------------------------------------------------------------------
# floorplan.tcl  Spare cells and revision ties kept from the start
# ------------------------------------------------------------------

# The outline is release 1.0's (config.mk). Before the floorplan
# removes dead logic and synthesis buffers, every spare and revision
# tie is put under dont_touch, since their outputs are open.
source flow/r20/spares.tcl

set block    [ord::get_db_block]
set clusters [spare_clusters]
set ties     [revision_ties]
if {[dict size $clusters] == 0 || [dict size $ties] != 8} {
    error "r20 floorplan: [dict size $clusters] spare clusters and [dict size $ties] revision bits found"
}

# ==================================================================
# Synthesis repeaters
# ==================================================================

# A synthesis buffer that drives a spare survives the flow's buffer
# removal, which spares cells under dont_touch, and then joins SW and
# AON loads of one tree. So every buffer but the spares goes now, by
# name, since an empty list would strip the spares too.
set spare_names [dict create]
foreach inst [concat [spare_cells] [revision_tie_cells]] {
    dict set spare_names [$inst getName] 1
}
set buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![dict exists $spare_names [$inst getName]]} {
        lappend buffers $inst
    }
}
if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
}

# Synthesis buffered hresetn with pairs of inverters, which hide its
# loads from the reset tree. Each pair is joined back into the port's
# net.
set joined 0
foreach port {hresetn dsp_rst_n scan_en} {
    set root [[$block findBTerm $port] getNet]
    foreach first [$root getITerms] {
        set inst [$first getInst]
        if {![string match sg13g2_inv_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set middle [[$inst findITerm Y] getNet]
        set seconds {}
        foreach load [$middle getITerms] {
            if {[$load isInputSignal]} {
                lappend seconds [$load getInst]
            }
        }
        if {[llength [$middle getBTerms]] > 0
            || [llength [lsearch -all -inline -not -glob [lmap cell $seconds {[$cell getMaster] getName}] sg13g2_inv_*]] > 0} {
            continue
        }
        foreach second $seconds {
            set output [[$second findITerm Y] getNet]
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $root
                }
            }
            odb::dbInst_destroy $second
            odb::dbNet_destroy $output
            incr joined
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $middle
    }
}

puts "Spares: [dict size $clusters] clusters and [lock_spares] cells under dont_touch, $joined inverter pairs joined"
