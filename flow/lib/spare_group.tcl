# Cells of one spare group, the same at both levels

# Kind, master and count. Every input is tied to the group's TIELO, and the
# TIEHI is left open as the group's constant one for an ECO.
set spare_group {
    inv    INVx1_ASAP7_75t_R    3
    nand2  NAND2x1_ASAP7_75t_R  10
    nor2   NOR2x1_ASAP7_75t_R   10
    aoi21  AOI21x1_ASAP7_75t_R  1
    oai21  OAI21x1_ASAP7_75t_R  1
    xor2   XOR2x1_ASAP7_75t_R   1
    xnor2  XNOR2x1_ASAP7_75t_R  1
    bufx2  BUFx2_ASAP7_75t_R    2
    bufx4  BUFx4f_ASAP7_75t_R   1
    flop   SDFHx1_ASAP7_75t_R   1
    tiehi  TIEHIx1_ASAP7_75t_R  1
    tielo  TIELOx1_ASAP7_75t_R  1
}
