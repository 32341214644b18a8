source [file join [file dirname [info script]] .. common scan.tcl]

# four chains of equal length: the flops are cut by x into quarters, so chain c covers
# columns 2c and 2c+1 (chain 3 also the control unit), and each quarter is walked north to south
proc stitch_scan_chains {} {
    global row_height
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {round(8 * $row_height * $dbu)}]
    set flops [lmap entry [lsort -integer -index 0 [lmap flop [scan_flops] { list [lindex [centre $flop] 0] $flop }]] { lindex $entry 1 }]
    set count [llength $flops]
    for {set chain 0} {$chain < 4} {incr chain} {
        set first [expr {$chain * $count / 4}]
        set last [expr {($chain + 1) * $count / 4 - 1}]
        set ordered [snake_order [lrange $flops $first $last] $band]
        set tail [link_chain [port_net "scan_in\[$chain\]"] $ordered]
        drive_scan_out "scan_out\[$chain\]" $tail
        puts "scan chain $chain: [llength $ordered] flops"
    }
}
