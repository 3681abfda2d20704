# Unit spare cells

# One group: kind, master and count. Every input is tied to the group's
# TIELO, and the TIEHI is left open as the group's constant one for an ECO.
set spare_group {
    inv    INVx1_ASAP7_75t_R    2
    nand2  NAND2x1_ASAP7_75t_R  3
    nor2   NOR2x1_ASAP7_75t_R   3
    aoi21  AOI21x1_ASAP7_75t_R  1
    oai21  OAI21x1_ASAP7_75t_R  1
    aoi22  AOI22x1_ASAP7_75t_R  1
    oai22  OAI22x1_ASAP7_75t_R  1
    xor2   XOR2x1_ASAP7_75t_R   3
    xnor2  XNOR2x1_ASAP7_75t_R  3
    bufx2  BUFx2_ASAP7_75t_R    1
    bufx4  BUFx4_ASAP7_75t_R    1
    flop   SDFHx1_ASAP7_75t_R   1
    tiehi  TIEHIx1_ASAP7_75t_R  1
    tielo  TIELOx1_ASAP7_75t_R  1
}

# Places: name, group count, and where the groups stand (grid, spine, or
# among the instances that the patterns match)
set spare_places {
    {force   4 {u_force_drain.*}}
    {sf      4 {u_sf_drain.*}}
    {control 4 {u_control.* u_jobs.*}}
    {spine   4 spine}
}
