# ==============================================================================
# views_constraints.tcl : one mode of the block's SDC, read for the views
# ==============================================================================

# The SDC picks its mode from SIGNOFF_MODE and its port budgets from the built
# tree. With drivers off, set_driving_cell is skipped while the file is read,
# because write_timing_model would count the input driver into every arc of
# the model, and the top adds its own driver anyway.
proc read_mode {mode {drivers 1}} {
    set ::SIGNOFF_MODE    $mode
    set ::clock_tree_built 1

    # The SDC may reach the command through its own namespace or the global
    # import, so both names are set aside.
    set names {::set_driving_cell ::sta::set_driving_cell}
    if {!$drivers} {
        foreach name $names {
            rename $name ${name}_kept
            proc $name {args} {}
        }
    }
    utl::teeStringBegin
    set failed [catch {read_sdc $::env(SDC_FILE)} message]
    set log [utl::teeStringEnd]
    if {!$drivers} {
        foreach name $names {
            rename $name {}
            rename ${name}_kept $name
        }
    }
    if {$failed} {
        utl::error FLW 220 "$mode constraints: $message"
    }

    # Every object that the SDC names must exist.
    foreach line [split $log \n] {
        if {[regexp {WARNING STA-\d+\].*(not found|no valid objects)} $line]} {
            utl::error FLW 221 "$mode constraints name a missing object: $line"
        }
    }
}

# The constraints as the session holds them, refused if drivers were to be
# left out and one is still there
proc write_mode {file {drivers 1}} {
    write_sdc -no_timestamp $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^set_driving_cell} $text]
    if {!$drivers && $count > 0} {
        utl::error FLW 222 "$file still holds $count set_driving_cell lines"
    }
    if {$drivers && $count == 0} {
        utl::error FLW 223 "$file holds no set_driving_cell line"
    }
}
