# CONTENTS OF ONE SPARE-CELL GROUP
# Cell and count, LVT. The flow places the groups and the spare distance check counts a
# group as complete only with all of these in it, unused.
set spare_prefix spare_
set spare_group {
    INVx2 2  INVx4 1  BUFx2 1  BUFx4 1
    NAND2x1 2  NOR2x1 2  AOI21x1 1  OAI21x1 1  AOI22x1 1  OAI22x1 1
    XOR2x2 1  XNOR2x2 1  AO22x1 2
    SDFHx1 2  ICGx1 1
    TIEHIx1 1  TIELOx1 2
}
set spare_cell_suffix _ASAP7_75t_L
