# Worst setup paths of a saved stage of the top, grouped as the engine's

source [file join [file dirname [info script]] .. ssd_engine report_paths.tcl]
