# Slow and fast corner views

# Name the corners before any library is read
define_corners slow fast

# Read the cells of every flavour at both corners, the macros last
source [file dirname [info script]]/macro_limits.tcl
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {group version} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty -corner $corner [glob $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${version}.lib*]
        }
    }
    foreach macro {fakeram7_64x256 fakeregfile_128x64} {
        read_macro_liberty $library_dir/$macro.lib -corner $corner
    }
}
