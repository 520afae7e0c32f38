# itq_top after the resizer: clear the notch of its repeaters
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] notch.tcl]
itq_clear_notch [ord::get_db_block] $notch_x $notch_y

# Move channel repeaters whose wires would cross a slice sideways
itq_clear_channels [ord::get_db_block]
