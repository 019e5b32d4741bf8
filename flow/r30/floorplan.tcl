# ------------------------------------------------------------------
# floorplan.tcl  Spares, switch ties and root gates kept from the start
# ------------------------------------------------------------------

# The outline is release 1.0's (config.mk). Before the floorplan
# removes dead logic and synthesis buffers, every spare, switch tie
# and root clock gate is put under dont_touch, since the outputs of
# the spares and of the open ties are unconnected.
source flow/r30/spares.tcl

set block    [ord::get_db_block]
set clusters [spare_clusters]
set groups   [dsp_spare_groups]
set ties     [switch_ties]
set bits     [llength [lsearch -all [dict keys $ties] "bit *"]]
if {[dict size $clusters] == 0 || [dict size $groups] == 0 || $bits != 8} {
    error "r30 floorplan: [dict size $clusters] spare clusters, [dict size $groups] dsp_clk spare groups\
           and $bits revision bits found"
}

# ==================================================================
# Synthesis repeaters
# ==================================================================

# Every synthesis buffer but the spares goes now, by name, since an
# empty list would strip the spares too.
set kept [dict create]
foreach inst [kept_cells] {
    dict set kept [$inst getName] 1
}
set buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![dict exists $kept [$inst getName]]} {
        lappend buffers $inst
    }
}
if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
}

# Inverter pairs on the resets and scan enable hide their loads from
# the trees, so each pair is joined back into the port's net.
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

puts "Spares: [dict size $clusters] clusters, [dict size $groups] dsp_clk groups, [dict size $ties] switch tie pairs,\
      [lock_spares] cells under dont_touch, $joined inverter pairs joined"
