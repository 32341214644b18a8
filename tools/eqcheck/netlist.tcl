read_db $::env(DB)
write_verilog $::env(NETLIST)

# compared copy: the scan outputs go, as on the reference
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} { odb::dbBTerm_destroy $port }
}

# A tile's scan_in pins get back the top-level scan inputs that the RTL gives them, in place of the
# stitched chains. They only matter while scan_en is high, which the comparison holds low, and the
# tile's own comparison shows that its netlist ignores them then.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_tile(\d+)$} [$inst getName] -> tile]} { error "no scan inputs known for macro [$inst getName]" }
    for {set chain 0} {$chain < 4} {incr chain} {
        set pin [$inst findITerm "scan_in\[$chain\]"]
        $pin disconnect
        $pin connect [[$block findBTerm "scan_in\[[expr {4 * $tile + $chain}]\]"] getNet]
    }
}
write_verilog $::env(COMPARED)
