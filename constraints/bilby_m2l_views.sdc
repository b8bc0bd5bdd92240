# BILBY-M2L timing views

# Read the functional constraints without their driving cells, so that every arc of the
# view starts at the engine's own pins. The design that places the engine drives those
# pins, the clock included, with cells of its own and times them itself.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
    source constraints/bilby_m2l_func.sdc
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
