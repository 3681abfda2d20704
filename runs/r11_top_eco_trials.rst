=========================================
Run 11: unit ECO trials for slew and hold
=========================================

Run 10's sign-off left one hold endpoint at -3.4 ps and 16 pins up to 2%
over the slew limit. Two variants of the ECO stage were tried on run 10's
routed database, each adding an electrical repair (slew margin 10%, clock
nets held) ahead of hold repair at a 20 ps margin. Neither got past the
repair, and the ECO stage stays as in run 10.

======= ============================================== ==========================
Trial   Order                                          Result
======= ============================================== ==========================
1       incremental global route started, then setup,  RSZ-0074: no tree from the
        electrical and hold repair                     global routes for net5057
2       setup, electrical and hold repair before any   signal 11 in
        global route of the session                    ``makeBufferedNetGroute``
======= ============================================== ==========================

With extracted parasitics loaded, ``repair_design`` buffers long nets along
their global routes, which this session either has only in part (trial 1)
or not at all (trial 2). An electrical repair on the routed database needs
global routes of every net first, or the repair of the few slow nets by
hand (``insert_buffer``, or resizing their drivers).
