# Slow corner views

# Read the cells of every flavour
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach file [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
            read_liberty $file
        }
    }
}

# Read the macros last
source [file dirname [info script]]/macro_limits.tcl
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_macro_liberty $library_dir/$macro.lib
}
