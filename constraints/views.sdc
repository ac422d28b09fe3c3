# bipred_search for the Liberty timing views: functional mode, ports without drive or load

# write_timing_model counts a port's driving cell into the model, and the clock port's into
# every arc, so the top level would add its own driver on top of ours. It also adds its load
# axis to clock-to-output arrivals that already hold the SDC's load, which counts the 10 fF
# twice. OpenSTA has no command that takes a drive away again, and a later set_load is not
# seen until the SPEF is read again, so both commands do nothing while func.sdc is read.
# The drivers are kept in ::views_drivers, from which the views give each input its slew.
set ::views_drivers {}
rename set_driving_cell views_set_driving_cell
rename set_load views_set_load
proc set_driving_cell {args} { lappend ::views_drivers $args }
proc set_load {args} {}
try {
    source constraints/func.sdc
} finally {
    rename set_driving_cell {}
    rename set_load {}
    rename views_set_driving_cell set_driving_cell
    rename views_set_load set_load
}
