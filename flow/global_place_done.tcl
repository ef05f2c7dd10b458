# CHANNELS
# Cells that join two channels of the stripe-buffer column go to its west side
# before the chains are stitched by location.
source [file join [file dirname [info script]] column_channels.tcl]
pec_clear_channels "global placement"

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
