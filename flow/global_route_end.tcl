source [file join [file dirname [info script]] guides.tcl]
clear_congested_guides [ord::get_db_block]
