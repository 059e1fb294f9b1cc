# CORNERS
# Repair works on SS and FF together. The macros have one view for both.
if {![info exists ::fast_libs_read]} {
    foreach file $::env(FLOW_FAST_LIBS) { read_liberty $file }
    set ::fast_libs_read 1
}
define_scene ss -liberty $::env(FLOW_LIBS)
define_scene ff -liberty [concat $::env(FLOW_FAST_LIBS) [lsearch -all -inline $::env(FLOW_LIBS) *fakeram*]]
