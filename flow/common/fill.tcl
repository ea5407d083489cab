# FILL CELLS
# Fillers and decaps of both thresholds, since a row's filler must match its neighbours'.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
