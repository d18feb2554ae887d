# SRAM views with input slew limits

# Read an SRAM view through a run-time copy whose inputs carry the library's own transition limit
# The views state the limit only as default_max_transition, which the timer applies to no macro pin, and their setup
# and hold tables end at that slew. With the limit on each input, repair keeps the SRAM inputs inside the tables.
proc read_macro_liberty {library_file args} {
    set file [open $library_file]
    set text [read $file]
    close $file
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
        error "macro limits: no default_max_transition in $library_file"
    }
    set count [regsub -all {(\n\s*)direction\s*:\s*input\s*;} $text "\\1direction : input;\\1max_transition : $limit;" text]
    if {!$count} {
        error "macro limits: no input pin in $library_file"
    }
    set ::macro_slew_limits([file rootname [file tail $library_file]]) [expr {$limit * 1000.0}]
    set copy_dir [expr {[info exists ::env(PNR_DIR)] ? "$::env(PNR_DIR)/liberty" : "build/liberty"}]
    file mkdir $copy_dir
    set copy $copy_dir/[file tail $library_file]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty {*}$args $copy
}
