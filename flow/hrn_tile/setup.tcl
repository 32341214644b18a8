set design hrn_tile
set sdc_file $::env(SDC_FILE)
source [file join [file dirname [info script]] .. common settings.tcl]

# north and south pins sit on M5, the vertical layer between the M4 and M6 routes
set pin_layer M5
set pin_pitch 0.048
set pin_offset 0.012

# bit-plane registers fill the strips in the middle of their columns to this density, which leaves
# room for taps and for flops that repair makes larger
set strip_density 0.50
set control_pattern {u_ctrl.*}

# the inverters behind the S3 data flops switch every cycle under the virus, and packed side by
# side they drew the tile's worst static drop; each is kept this many sites from its neighbours
set data_inverter_padding 4
proc pad_data_inverters {} {
    global data_inverter_padding
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match INV* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match {u_residue.s3_data*} [[$driver getInst] getName]]} { lappend names [$inst getName] }
    }
    set_placement_padding -instances [get_cells $names] -left $data_inverter_padding -right $data_inverter_padding
    puts "data inverters padded: [llength $names]"
}
