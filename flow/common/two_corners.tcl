# SLOW AND FAST CORNERS
# Stages behind the clock tree repair hold at FF as well as setup at SS, so they read both
# corners here: SS from CELL_LIBS and MACRO_LIBS, FF from FAST_LIBS. The shared setup then
# finds no library left to read.
define_corners ss ff
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner ff $lib
}
set ::env(CELL_LIBS) ""
set ::env(MACRO_LIBS) ""
