set design hrn_tile
set sdc_file $::env(SDC_FILE)
source [file join [file dirname [info script]] .. common settings.tcl]

# height over width of the outline: with eight tiles in a row, channels and bands of about 28 um
# in all, this puts the top near its 5:1 strip
set aspect 1.40

# north and south pins sit on M5, the vertical layer between the M4 and M6 routes
set pin_layer M5
set pin_pitch 0.048
set pin_offset 0.012

# bit-plane registers fill the strips in the middle of their columns to this density, which leaves
# room for taps and for flops that repair makes larger
set strip_density 0.50
set control_pattern {u_ctrl.*}
