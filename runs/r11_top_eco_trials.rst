=========================================
Run 11: unit ECO trials for slew and hold
=========================================

Run 10's sign-off left one hold endpoint at -3.4 ps and 16 pins up to 2%
over the slew limit. Three variants of the ECO stage were tried on run 10's
routed database, each adding an electrical repair (slew margin 10%, clock
nets held) ahead of hold repair at a 20 ps margin. None got past the
repair. Run 12 upsizes the drivers of the slow nets instead.

======= ============================================== ==========================
Trial   Order                                          Result
======= ============================================== ==========================
1       incremental global route started, then setup,  RSZ-0074: no tree from the
        electrical and hold repair                     global routes for net5057
2       setup, electrical and hold repair before any   signal 11 in
        global route of the session                    ``makeBufferedNetGroute``
3       a full global route first, then the repairs,   RSZ-0074 on net5057
        with the nets to macros held                   again
======= ============================================== ==========================

With extracted parasitics loaded, ``repair_design`` buffers long nets along
their global routes, which this session had only in part (trial 1) or not
at all (trial 2). With a full global route (trial 3) it stopped on the same
net, whose driver and two loads lie within 0.4 um, inside one global
routing cell: the route tree reaches one of its two load positions. The
slow nets need a repair of their own on the routed database, by
``insert_buffer`` or by resizing their drivers.
